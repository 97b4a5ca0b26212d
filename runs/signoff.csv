name,figure,value
stc_partition,bench_cycles_per_block,296
stc_partition,cell_area_um2,4456.57
stc_partition,core_area_um2,12471.1
stc_partition,die_area_um2,12964.5
stc_partition,excepted_endpoints,0
stc_partition,exceptions,2
stc_partition,hold_slack_ns,0.001258
stc_partition,period_ns,0.8889
stc_partition,power_mw,75.7099
stc_partition,setup_slack_ns,0.00722
stc_partition,synth_cells,28419
stc_partition,timed_endpoints,22018
stc_partition,wire_length_um,297559
stc_partition_eco,bench_cycles_per_block,296
stc_partition_eco,cell_area_um2,4461.14
stc_partition_eco,core_area_um2,12471.1
stc_partition_eco,die_area_um2,12964.5
stc_partition_eco,excepted_endpoints,0
stc_partition_eco,exceptions,2
stc_partition_eco,hold_slack_ns,0.001488
stc_partition_eco,period_ns,0.8889
stc_partition_eco,power_mw,75.7149
stc_partition_eco,setup_slack_ns,0.006876
stc_partition_eco,synth_cells,28429
stc_partition_eco,timed_endpoints,22034
stc_partition_eco,wire_length_um,298260
stc_slice,bench_cycles_per_block,296
stc_slice,cell_area_um2,2012.96
stc_slice,core_area_um2,102838
stc_slice,die_area_um2,104278
stc_slice,excepted_endpoints,204
stc_slice,exceptions,8
stc_slice,hold_slack_ns,0.003306
stc_slice,max_delays_ns,0.8889
stc_slice,period_ns,0.8889
stc_slice,power_mw,341.876
stc_slice,setup_slack_ns,0.003595
stc_slice,synth_cells,9823
stc_slice,timed_endpoints,15222
stc_slice,wire_length_um,331334
stc_slice_eco,bench_cycles_per_block,296
stc_slice_eco,cell_area_um2,2012.96
stc_slice_eco,core_area_um2,102838
stc_slice_eco,die_area_um2,104278
stc_slice_eco,excepted_endpoints,204
stc_slice_eco,exceptions,8
stc_slice_eco,hold_slack_ns,0.003306
stc_slice_eco,max_delays_ns,0.8889
stc_slice_eco,period_ns,0.8889
stc_slice_eco,power_mw,341.911
stc_slice_eco,setup_slack_ns,0.003595
stc_slice_eco,synth_cells,9823
stc_slice_eco,timed_endpoints,15222
stc_slice_eco,wire_length_um,331334
