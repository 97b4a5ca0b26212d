name,figure,value
stc_partition,bench_cycles_per_block,296
stc_partition,cell_area_um2,4522.63
stc_partition,core_area_um2,12471.1
stc_partition,die_area_um2,12964.5
stc_partition,excepted_endpoints,0
stc_partition,exceptions,2
stc_partition,hold_slack_ns,0.003018
stc_partition,period_ns,0.8889
stc_partition,power_mw,66.4231
stc_partition,setup_slack_ns,0.005176
stc_partition,synth_cells,28433
stc_partition,timed_endpoints,22038
stc_partition,wire_length_um,302881
stc_partition_eco,bench_cycles_per_block,296
stc_partition_eco,cell_area_um2,4527.02
stc_partition_eco,core_area_um2,12471.1
stc_partition_eco,die_area_um2,12964.5
stc_partition_eco,excepted_endpoints,0
stc_partition_eco,exceptions,2
stc_partition_eco,hold_slack_ns,0.001716
stc_partition_eco,period_ns,0.8889
stc_partition_eco,power_mw,57.697
stc_partition_eco,setup_slack_ns,0.004655
stc_partition_eco,synth_cells,28434
stc_partition_eco,timed_endpoints,22054
stc_partition_eco,wire_length_um,303736
stc_slice,bench_cycles_per_block,296
stc_slice,cell_area_um2,1934.27
stc_slice,core_area_um2,102838
stc_slice,die_area_um2,104278
stc_slice,excepted_endpoints,264
stc_slice,exceptions,8
stc_slice,hold_slack_ns,0.003547
stc_slice,max_delays_ns,0.8889
stc_slice,period_ns,0.8889
stc_slice,power_mw,294.22
stc_slice,setup_slack_ns,0.013012
stc_slice,synth_cells,9870
stc_slice,timed_endpoints,15230
stc_slice,wire_length_um,324423
stc_slice_eco,bench_cycles_per_block,296
stc_slice_eco,cell_area_um2,1934.27
stc_slice_eco,core_area_um2,102838
stc_slice_eco,die_area_um2,104278
stc_slice_eco,excepted_endpoints,264
stc_slice_eco,exceptions,8
stc_slice_eco,hold_slack_ns,0.003547
stc_slice_eco,max_delays_ns,0.8889
stc_slice_eco,period_ns,0.8889
stc_slice_eco,power_mw,259.322
stc_slice_eco,setup_slack_ns,0.013012
stc_slice_eco,synth_cells,9870
stc_slice_eco,timed_endpoints,15230
stc_slice_eco,wire_length_um,324423
