name,figure,value
csr_indexer,bench_first_entry_latency_cycles,17
csr_indexer,bench_gather_entries_per_reader_cycle,3.129
csr_indexer,bench_gather_entries_per_reader_cycle_64,2.411
csr_indexer,cell_area_um2,8205.94
csr_indexer,core_area_um2,188297
csr_indexer,die_area_um2,190179
csr_indexer,excepted_endpoints,77
csr_indexer,exceptions,11
csr_indexer,hold_slack_ns,0.004726
csr_indexer,max_delays_ns,1.4184
csr_indexer,multicycles,3
csr_indexer,period_ns,0.7092
csr_indexer,power_mw,452.688
csr_indexer,setup_slack_ns,0.010469
csr_indexer,synth_cells,32147
csr_indexer,timed_endpoints,53186
csr_indexer,wire_length_um,585940
csr_indexer_eco,bench_first_entry_latency_cycles,17
csr_indexer_eco,bench_gather_entries_per_reader_cycle,3.142
csr_indexer_eco,bench_gather_entries_per_reader_cycle_64,2.644
csr_indexer_eco,cell_area_um2,8205.94
csr_indexer_eco,core_area_um2,188297
csr_indexer_eco,die_area_um2,190179
csr_indexer_eco,excepted_endpoints,77
csr_indexer_eco,exceptions,11
csr_indexer_eco,hold_slack_ns,0.004726
csr_indexer_eco,max_delays_ns,1.4184
csr_indexer_eco,multicycles,3
csr_indexer_eco,period_ns,0.7092
csr_indexer_eco,power_mw,455.715
csr_indexer_eco,setup_slack_ns,0.010469
csr_indexer_eco,synth_cells,32147
csr_indexer_eco,timed_endpoints,53186
csr_indexer_eco,wire_length_um,585940
csr_slice,bench_first_entry_latency_cycles,17
csr_slice,bench_gather_entries_per_reader_cycle,3.129
csr_slice,bench_gather_entries_per_reader_cycle_64,2.411
csr_slice,cell_area_um2,8472.66
csr_slice,core_area_um2,30494.4
csr_slice,die_area_um2,30494.4
csr_slice,excepted_endpoints,0
csr_slice,exceptions,4
csr_slice,hold_slack_ns,0.011368
csr_slice,period_ns,0.7092
csr_slice,power_mw,105.807
csr_slice,setup_slack_ns,0.028675
csr_slice,synth_cells,40392
csr_slice,timed_endpoints,51382
csr_slice,wire_length_um,602351
csr_slice_eco,bench_first_entry_latency_cycles,17
csr_slice_eco,bench_gather_entries_per_reader_cycle,3.142
csr_slice_eco,bench_gather_entries_per_reader_cycle_64,2.644
csr_slice_eco,cell_area_um2,8534.01
csr_slice_eco,core_area_um2,30494.4
csr_slice_eco,die_area_um2,30494.4
csr_slice_eco,excepted_endpoints,0
csr_slice_eco,exceptions,4
csr_slice_eco,hold_slack_ns,0.011368
csr_slice_eco,period_ns,0.7092
csr_slice_eco,power_mw,106.451
csr_slice_eco,setup_slack_ns,0.014043
csr_slice_eco,synth_cells,40450
csr_slice_eco,timed_endpoints,51382
csr_slice_eco,wire_length_um,607708
