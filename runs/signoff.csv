name,figure,value
bintulu_hae,bench_bin_classes_filled,72
bintulu_hae,bench_clear_pattern_clears,8184
bintulu_hae,bench_clear_pattern_conflicts,0
bintulu_hae,bench_clear_pattern_pass_cycles,16384
bintulu_hae,bench_clear_random_clears,6724
bintulu_hae,bench_clear_random_conflicts,199
bintulu_hae,bench_clear_random_pass_cycles,16583
bintulu_hae,bench_cycles,90985
bintulu_hae,bench_free_interval_cycles,64.043
bintulu_hae,bench_frees_per_pass,256
bintulu_hae,bench_op_interval_cycles,2
bintulu_hae,bench_pool_retry_large_grants,2
bintulu_hae,bench_sweep_bank_conflicts,328
bintulu_hae,bench_sweep_pass_cycles,16718
bintulu_hae,cell_area_um2,503289
bintulu_hae,core_area_um2,3.35715e+06
bintulu_hae,die_area_um2,3.4363e+06
bintulu_hae,excepted_endpoints,2256
bintulu_hae,exceptions,28
bintulu_hae,hold_slack_ns,0.102015
bintulu_hae,max_delays_ns,10
bintulu_hae,period_ns,12.5
bintulu_hae,power_mw,84.4233
bintulu_hae,setup_slack_ns,0.010348
bintulu_hae,sweep_pass_base_cycles,16390
bintulu_hae,synth_cells,35412
bintulu_hae,timed_endpoints,30471
bintulu_hae,wire_length_um,3.23796e+06
bintulu_hae_eco83,bench_bin_classes_filled,72
bintulu_hae_eco83,bench_clear_pattern_clears,8184
bintulu_hae_eco83,bench_clear_pattern_conflicts,0
bintulu_hae_eco83,bench_clear_pattern_pass_cycles,16384
bintulu_hae_eco83,bench_clear_random_clears,6724
bintulu_hae_eco83,bench_clear_random_conflicts,199
bintulu_hae_eco83,bench_clear_random_pass_cycles,16583
bintulu_hae_eco83,bench_cycles,90985
bintulu_hae_eco83,bench_free_interval_cycles,64.043
bintulu_hae_eco83,bench_frees_per_pass,256
bintulu_hae_eco83,bench_op_interval_cycles,2
bintulu_hae_eco83,bench_pool_retry_large_grants,2
bintulu_hae_eco83,bench_sweep_bank_conflicts,328
bintulu_hae_eco83,bench_sweep_pass_cycles,16718
bintulu_hae_eco83,cell_area_um2,503851
bintulu_hae_eco83,core_area_um2,3.35715e+06
bintulu_hae_eco83,die_area_um2,3.4363e+06
bintulu_hae_eco83,eco_changed_cells,207
bintulu_hae_eco83,excepted_endpoints,2256
bintulu_hae_eco83,exceptions,28
bintulu_hae_eco83,hold_slack_ns,0.102372
bintulu_hae_eco83,max_delays_ns,10
bintulu_hae_eco83,period_ns,12.048
bintulu_hae_eco83,power_mw,86.272
bintulu_hae_eco83,setup_slack_ns,0.014686
bintulu_hae_eco83,sweep_pass_base_cycles,16390
bintulu_hae_eco83,synth_cells,35412
bintulu_hae_eco83,timed_endpoints,30471
bintulu_hae_eco83,wire_length_um,3.23838e+06
