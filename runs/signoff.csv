name,figure,value
vru,bench_cycles,2312
vru,bench_slice_batch_cycles,36
vru,bench_slice_ne_batch_cycles,36
vru,bench_slice_nw_batch_cycles,36
vru,bench_slice_se_batch_cycles,36
vru,bench_slice_sw_batch_cycles,36
vru,bench_unit_indices_per_cycle,10.67
vru,bench_workload_end_ns,2210
vru,bench_workload_start_ns,257
vru,cell_area_um2,6906.75
vru,core_area_um2,58746.1
vru,die_area_um2,59868.9
vru,excepted_endpoints,3998
vru,exceptions,14
vru,hold_slack_ns,0.002255
vru,max_delays_ns,11
vru,period_ns,1
vru,power_mw,294.167
vru,setup_slack_ns,0.005043
vru,synth_cells,43634
vru,timed_endpoints,34426
vru,wire_length_um,492903
vru_slice,bench_allnew_batch_cycles,28.67
vru_slice,bench_batch_cycles,24
vru_slice,bench_code_latency_cycles,7
vru_slice,bench_distinct_batch_cycles,38.67
vru_slice,bench_groups_batch_cycles,25.08
vru_slice,bench_sharing_excess_cycles,1
vru_slice,cell_area_um2,4527.7
vru_slice,core_area_um2,10024.2
vru_slice,die_area_um2,10368.5
vru_slice,excepted_endpoints,0
vru_slice,exceptions,4
vru_slice,hold_slack_ns,0.007495
vru_slice,period_ns,1
vru_slice,power_mw,55.4618
vru_slice,setup_slack_ns,0.006097
vru_slice,synth_cells,27654
vru_slice,timed_endpoints,20088
vru_slice,wire_length_um,210133
