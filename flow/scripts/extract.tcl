source flow/scripts/load.tcl
# Parasitics and timing of a routed database, in a session of its own. OpenRCX reorders every net's
# wire before it extracts, and the detailed router misreads some reordered wires (a wrong-way jog
# next to a pin extension) as segments that are not orthogonal: in R08 the routed repair, which
# extracted in its own session, stopped in its detailed route with DRT-1010 on 78 nets. So this
# session writes the SPEF and the report, and never the database.
# EXTRACT_STAGE names the database (build/flow/STAGE.odb), EXTRACT_NAME the SPEF and the report.
set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
set name $::env(EXTRACT_NAME)
load_stage $flow_build/$stage.odb {slow typ fast}
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/$name.spef
foreach corner {slow typ fast} {
  read_spef -corner $corner $flow_build/$name.spef
}

set report_file $flow_build/reports/$name.txt
set report [open $report_file w]
puts $report "== $stage.odb, extracted"
close $report
foreach corner {slow typ fast} {
  report_checks -corner $corner -path_delay max -format end -group_path_count 1 >> $report_file
  report_checks -corner $corner -path_delay min -format end -group_path_count 1 >> $report_file
}
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_tns >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file
