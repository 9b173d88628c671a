source flow/scripts/load.tcl
load_stage $flow_build/cts.odb {slow fast}
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow* */sky130_fd_sc_hd__sdlclkp* */sky130_fd_sc_hd__dlclkp*}]

# GLOBAL ROUTE
# Signals stay on met1 to met4. The adjustments leave room on the lower layers for pin access
# around the SRAMs; they are set here, after placement, so that the placer never sees them.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -guide_file $flow_build/route.guide -congestion_report_file $flow_build/reports/congestion.rpt \
  -congestion_iterations 50 -verbose

# ANTENNAS AND REPAIR AFTER GLOBAL ROUTE
repair_antennas -iterations 5 -ratio_margin 30
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -guide_file $flow_build/route.guide -congestion_report_file $flow_build/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_route -guide_file $flow_build/route.guide -congestion_report_file $flow_build/reports/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $flow_build/reports/route_drc.rpt -output_maze $flow_build/reports/route_maze.log \
  -bottom_routing_layer $signal_bottom_layer -top_routing_layer $signal_top_layer -verbose 1
check_antennas -report_file $flow_build/reports/antenna.rpt

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_stage route
