name,figure,value
cpd_slice,bench_beam_interval_cycles,19.5
cpd_slice,bench_beam_load_cycles,19
cpd_slice,bench_burst_end_ns,10737.9
cpd_slice,bench_burst_start_ns,9563.48
cpd_slice,bench_read_cycles_per_prb,1
cpd_slice,bench_read_latency_cycles,4
cpd_slice,cell_area_um2,3722.32
cpd_slice,core_area_um2,18352.6
cpd_slice,die_area_um2,18393.7
cpd_slice,excepted_endpoints,242
cpd_slice,exceptions,18
cpd_slice,hold_slack_ns,0.002792
cpd_slice,max_delays_ns,3.49381
cpd_slice,period_ns,0.941
cpd_slice,power_mw,45.0911
cpd_slice,setup_slack_ns,0.012459
cpd_slice,synth_cells,22271
cpd_slice,timed_endpoints,18374
cpd_slice,wire_length_um,346828
cpd_slice_eco,bench_beam_interval_cycles,19.5
cpd_slice_eco,bench_beam_load_cycles,19
cpd_slice_eco,bench_burst_end_ns,10737.9
cpd_slice_eco,bench_burst_start_ns,9563.48
cpd_slice_eco,bench_read_cycles_per_prb,1
cpd_slice_eco,bench_read_latency_cycles,4
cpd_slice_eco,cell_area_um2,3636.59
cpd_slice_eco,core_area_um2,18352.6
cpd_slice_eco,die_area_um2,18393.7
cpd_slice_eco,excepted_endpoints,242
cpd_slice_eco,exceptions,18
cpd_slice_eco,hold_slack_ns,0.001451
cpd_slice_eco,max_delays_ns,3.48547
cpd_slice_eco,period_ns,0.941
cpd_slice_eco,power_mw,43.9783
cpd_slice_eco,setup_slack_ns,0.007038
cpd_slice_eco,synth_cells,21786
cpd_slice_eco,timed_endpoints,18054
cpd_slice_eco,wire_length_um,339968
cpd_top,bench_beam_interval_cycles,19.5
cpd_top,bench_beam_load_cycles,19
cpd_top,bench_burst_end_ns,10737.9
cpd_top,bench_burst_start_ns,9563.48
cpd_top,bench_read_cycles_per_prb,1
cpd_top,bench_read_latency_cycles,4
cpd_top,cell_area_um2,4784.16
cpd_top,core_area_um2,204994
cpd_top,die_area_um2,205361
cpd_top,excepted_endpoints,276
cpd_top,exceptions,16
cpd_top,hold_slack_ns,0.005218
cpd_top,max_delays_ns,4.09272
cpd_top,period_ns,0.941
cpd_top,power_mw,393.51
cpd_top,setup_slack_ns,0.020195
cpd_top,synth_cells,17299
cpd_top,timed_endpoints,29316
cpd_top,wire_length_um,654627
cpd_top_eco,bench_beam_interval_cycles,19.5
cpd_top_eco,bench_beam_load_cycles,19
cpd_top_eco,bench_burst_end_ns,10737.9
cpd_top_eco,bench_burst_start_ns,9563.48
cpd_top_eco,bench_read_cycles_per_prb,1
cpd_top_eco,bench_read_latency_cycles,4
cpd_top_eco,cell_area_um2,4692.05
cpd_top_eco,core_area_um2,204994
cpd_top_eco,die_area_um2,205361
cpd_top_eco,excepted_endpoints,276
cpd_top_eco,exceptions,16
cpd_top_eco,hold_slack_ns,0.005215
cpd_top_eco,max_delays_ns,4.06428
cpd_top_eco,period_ns,0.941
cpd_top_eco,power_mw,384.326
cpd_top_eco,setup_slack_ns,0.024374
cpd_top_eco,synth_cells,16793
cpd_top_eco,timed_endpoints,29140
cpd_top_eco,wire_length_um,650601
