# FLOORPLAN
set target_utilization 0.46          ;# standard cells and taps over the placeable core
set die_aspect_ratio 1.6
set core_margin 10.0
set macro_halo 6.0
set north_gap_min 12.0
set south_channel 90.0                ;# painter bank slices and their 128-bit buses below the south row
set south_centre_gap 80.0             ;# APB, scan, clocks and resets
set south_side_gap_min 35.0
set sram_edge_pitch 6.9
set sram_edge_offset 0.8
set gap_mouth_depth 20.0
# Middle band between the macro rows' halos. At 380 um (the height that 46% would allow, bounded by
# the north row's width) 1,400 to 1,500 nets crossed a vertical line through the west half, against
# about 1,150 horizontal tracks on met1 and met3, and global routing overflowed at every placement
# tried. Taller bands, the die kept at 1.6:1 (R08 trials, global route): 462 um gave 22,546
# overflows and 4.63 m, 522 um 11,212 and 4.36 m, 601 um 9,479 and 4.48 m. 520 is taken: most of the
# gain for a die 5% smaller than the 601 um one, with shorter wire and clock trunks.
set band_height_min 520.0

# PINS
set pin_layer_horizontal met3
set pin_layer_vertical met2

# POWER GRID
set power_net VPWR
set ground_net VGND
set strap_met4 {width 1.6 pitch 54.4 offset 27.2}
set strap_met5 {width 1.6 pitch 27.2 offset 13.6}

# PLACEMENT
# Target density of global placement. At 0.62 the bin table's read multiplexers and the free list
# packed into one clump at 0.73 cell density (50 um windows) while the band averaged about 21%, and
# the detailed route did not converge there (R08: 598 overflows, 94,291 violations after the first
# iteration, 53,176 after the sixth). From R08's floorplan, judged at global route and the first
# detailed-route iteration (R09 trials): 0.50 gave a peak of 0.60, no overflow, 3.54 m and 64,947
# violations; 0.45 a peak of 0.57, no overflow, 3.58 m and 59,684. 0.45 is taken. Stricter
# global-route adjustments on top (0.45, 0.35, 0.1, 0.1 on met1 to met4) left 10,928 to 12,531
# overflows and 4.3 to 4.4 m of wire.
set place_density 0.45
# Free sites on the right of every cell, in global and detailed placement. One site was tried
# against the met1 shorts of R06's detailed route: wire length at global routing rose from 4.18 to
# 4.62 m, overflow from 1,820 to 6,600, and the first detailed-route iteration was worse, so none.
set cell_pad_sites 0
set tap_distance 14

# SCAN
set scan_chain_count 8
set scan_core_chains 7                ;# scan_in/scan_out [6:0] on core_clk, [7] on pclk

# ROUTING
set signal_bottom_layer met1
set signal_top_layer met4
set clock_bottom_layer met3
