source flow/scripts/load.tcl
# The database has its clock tree, so the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
load_stage $flow_build/drv.odb

# CHECKS ON THE ROUTED DATABASE
check_placement -verbose
check_antennas -report_file $flow_build/reports/final_antenna.rpt

# DATABASE, DEF AND NETLIST
write_def $flow_build/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*} \
  $flow_build/final.v
write_abstract_lef -bloat_occupied_layers $flow_build/bintulu_hae.lef

# AREA
set report_file $flow_build/reports/final_area.txt
report_design_area > $report_file
report_cell_usage
report_design_area

write_stage final
