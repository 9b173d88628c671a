source flow/scripts/load.tcl
load_stage $flow_build/place.odb {slow fast}

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$signal_top_layer
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow* */sky130_fd_sc_hd__sdlclkp* */sky130_fd_sc_hd__dlclkp*}]
estimate_parasitics -placement

# CLOCK TREES
# The clocks enter at the south centre. The SRAM clock pins join the register tree, so that the
# macros are not clocked ahead of the flops that they feed.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]

# The port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_file $flow_build/reports/cts_timing.txt
report_clock_skew > $report_file
report_clock_latency >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_tns >> $report_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file

write_stage cts
