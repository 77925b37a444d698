name,figure,value
age_channel,bench_channel_flits_per_cycle,1
age_channel,bench_forward_latency_cycles,7.8
age_channel,bench_landed_elements_per_cycle,28.43
age_channel,bench_load_fp8_elements_per_cycle,16
age_channel,bench_load_sparse_elements_per_cycle,14.35
age_channel,bench_local_reads_per_cycle,1
age_channel,cell_area_um2,4331.75
age_channel,core_area_um2,7378.53
age_channel,die_area_um2,7923.06
age_channel,excepted_endpoints,770
age_channel,exceptions,12
age_channel,hold_slack_ns,0.003011
age_channel,max_delays_ns,1
age_channel,multicycles,-1
age_channel,period_ns,1
age_channel,power_mw,14.6046
age_channel,setup_slack_ns,0
age_channel,synth_cells,29906
age_channel,timed_endpoints,20488
age_channel,wire_length_um,205097
douai_age,bench_channel_flits_per_cycle,1
douai_age,bench_forward_latency_cycles,7.8
douai_age,bench_landed_elements_per_cycle,28.43
douai_age,bench_load_fp8_elements_per_cycle,16
douai_age,bench_load_sparse_elements_per_cycle,14.35
douai_age,bench_local_reads_per_cycle,1
douai_age,cell_area_um2,8660.97
douai_age,core_area_um2,98547.1
douai_age,die_area_um2,98922.7
douai_age,excepted_endpoints,1100
douai_age,exceptions,18
douai_age,hold_slack_ns,0.000656
douai_age,max_delays_ns,1
douai_age,multicycles,-1
douai_age,period_ns,1
douai_age,power_mw,177.918
douai_age,setup_slack_ns,0.013483
douai_age,synth_cells,55342
douai_age,timed_endpoints,37236
douai_age,wire_length_um,847636
