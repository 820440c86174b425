name,figure,value
csr_slice,bench_first_entry_latency_cycles,16
csr_slice,bench_gather_entries_per_reader_cycle,3.129
csr_slice,cell_area_um2,8386.11
csr_slice,core_area_um2,30494.4
csr_slice,die_area_um2,30494.4
csr_slice,excepted_endpoints,0
csr_slice,exceptions,4
csr_slice,hold_slack_ns,0.010789
csr_slice,period_ns,0.7092
csr_slice,power_mw,106.223
csr_slice,setup_slack_ns,0.020824
csr_slice,synth_cells,39987
csr_slice,timed_endpoints,51378
csr_slice,wire_length_um,603076
