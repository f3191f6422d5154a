name,figure,value
vru,bench_cycles,1810
vru,bench_slice_batch_cycles,28
vru,bench_slice_ne_batch_cycles,28
vru,bench_slice_nw_batch_cycles,28
vru,bench_slice_se_batch_cycles,28
vru,bench_slice_sw_batch_cycles,28
vru,bench_unit_indices_per_cycle,13.71
vru,bench_workload_end_ns,1740
vru,bench_workload_start_ns,221
vru,cell_area_um2,9761.91
vru,core_area_um2,58417
vru,die_area_um2,59554.4
vru,excepted_endpoints,4948
vru,exceptions,15
vru,hold_slack_ns,0.002492
vru,max_delays_ns,14
vru,period_ns,1
vru,power_mw,289.392
vru,setup_slack_ns,0.012151
vru,synth_cells,45660
vru,timed_endpoints,58786
vru,wire_length_um,601927
vru_slice,bench_allnew_batch_cycles,27.67
vru_slice,bench_batch_cycles,24.17
vru_slice,bench_code_latency_cycles,6
vru_slice,bench_distinct_batch_cycles,37.75
vru_slice,bench_sharing_excess_cycles,1
vru_slice,cell_area_um2,3962.71
vru_slice,core_area_um2,9062.11
vru_slice,die_area_um2,9389.64
vru_slice,excepted_endpoints,0
vru_slice,exceptions,4
vru_slice,hold_slack_ns,0.01587
vru_slice,period_ns,1
vru_slice,power_mw,53.4978
vru_slice,setup_slack_ns,0.000436
vru_slice,synth_cells,25424
vru_slice,timed_endpoints,16712
vru_slice,wire_length_um,182377
