# csr_slice: one hardened partition, four instances at the top
kind = "block"
kit = "asap7"
cells = 136000

[limits]
ir_drop_pct = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x28 = 1.0

# Gather rate and latency, from the bench's workload and latency runs
[[goal]]
figure = "bench_gather_entries_per_reader_cycle"
min = 2.85

[[goal]]
figure = "bench_gather_entries_per_reader_cycle_64"
min = 2.85

[[goal]]
figure = "bench_first_entry_latency_cycles"
max = 17

# Outline at 63% starting utilization: 185.76 um high from the bank stack,
# width in steps of 1.728 um; release 1.1 took 164.16 um, and the release 1.3
# readers add about two steps (167.616 x 185.76 um)
[[goal]]
figure = "die_area_um2"
max = 31137
