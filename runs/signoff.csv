name,figure,value
csr_indexer,bench_first_entry_latency_cycles,17
csr_indexer,bench_gather_entries_per_reader_cycle,3.227
csr_indexer,bench_gather_entries_per_reader_cycle_64,2.929
csr_indexer,cell_area_um2,7865.95
csr_indexer,core_area_um2,188297
csr_indexer,die_area_um2,190179
csr_indexer,excepted_endpoints,77
csr_indexer,exceptions,11
csr_indexer,hold_slack_ns,0.003012
csr_indexer,max_delays_ns,1.4184
csr_indexer,multicycles,3
csr_indexer,period_ns,0.7092
csr_indexer,power_mw,462.65
csr_indexer,setup_slack_ns,0.007109
csr_indexer,synth_cells,32345
csr_indexer,timed_endpoints,53258
csr_indexer,wire_length_um,579746
csr_slice,bench_first_entry_latency_cycles,17
csr_slice,bench_gather_entries_per_reader_cycle,3.227
csr_slice,bench_gather_entries_per_reader_cycle_64,2.929
csr_slice,cell_area_um2,8735.84
csr_slice,core_area_um2,31136.3
csr_slice,die_area_um2,31136.3
csr_slice,excepted_endpoints,0
csr_slice,exceptions,4
csr_slice,hold_slack_ns,0.011786
csr_slice,period_ns,0.7092
csr_slice,power_mw,108.201
csr_slice,setup_slack_ns,0.024407
csr_slice,synth_cells,44539
csr_slice,timed_endpoints,53466
csr_slice,wire_length_um,656950
