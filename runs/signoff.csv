name,figure,value
stc_partition,bench_cycles_per_block,296
stc_partition,cell_area_um2,4518.08
stc_partition,core_area_um2,12471.1
stc_partition,die_area_um2,12964.5
stc_partition,excepted_endpoints,0
stc_partition,exceptions,2
stc_partition,hold_slack_ns,0.003102
stc_partition,period_ns,0.8889
stc_partition,power_mw,66.4024
stc_partition,setup_slack_ns,0.005123
stc_partition,synth_cells,28384
stc_partition,timed_endpoints,22034
stc_partition,wire_length_um,304907
stc_partition_eco,bench_cycles_per_block,296
stc_partition_eco,cell_area_um2,4523.36
stc_partition_eco,core_area_um2,12471.1
stc_partition_eco,die_area_um2,12964.5
stc_partition_eco,excepted_endpoints,0
stc_partition_eco,exceptions,2
stc_partition_eco,hold_slack_ns,0.003111
stc_partition_eco,period_ns,0.8889
stc_partition_eco,power_mw,57.677
stc_partition_eco,setup_slack_ns,0.004505
stc_partition_eco,synth_cells,28451
stc_partition_eco,timed_endpoints,22050
stc_partition_eco,wire_length_um,305744
stc_slice,bench_cycles_per_block,296
stc_slice,cell_area_um2,1919.65
stc_slice,core_area_um2,102838
stc_slice,die_area_um2,104278
stc_slice,excepted_endpoints,204
stc_slice,exceptions,8
stc_slice,hold_slack_ns,0.0038
stc_slice,max_delays_ns,0.8889
stc_slice,period_ns,0.8889
stc_slice,power_mw,294.036
stc_slice,setup_slack_ns,0.04563
stc_slice,synth_cells,9827
stc_slice,timed_endpoints,15230
stc_slice,wire_length_um,324556
stc_slice_eco,bench_cycles_per_block,296
stc_slice_eco,cell_area_um2,1919.65
stc_slice_eco,core_area_um2,102838
stc_slice_eco,die_area_um2,104278
stc_slice_eco,excepted_endpoints,204
stc_slice_eco,exceptions,8
stc_slice_eco,hold_slack_ns,0.0038
stc_slice_eco,max_delays_ns,0.8889
stc_slice_eco,period_ns,0.8889
stc_slice_eco,power_mw,259.139
stc_slice_eco,setup_slack_ns,0.04563
stc_slice_eco,synth_cells,9827
stc_slice_eco,timed_endpoints,15230
stc_slice_eco,wire_length_um,324556
