# csr_slice sign-off after the release 1.2 ECO
# The gates that the ECO removes are listed in a file that its logic step
# writes, and the committed copy must equal the one just built.
include = ["signoff/csr_slice.limits.toml", "signoff/csr_slice_eco_frozen.toml"]
design = "designs/csr_slice_eco.json"

[files]
synth = "build/csr_slice_eco/1_synth.v"
def = "build/csr_slice_eco/6_final.def"
gds = "build/csr_slice_eco/6_final.gds"

[[rebuilt]]
committed = "signoff/csr_slice_eco_frozen.toml"
built = "build/csr_slice_eco/frozen.toml"

# The ECO starts from the signed-off layout of release 1.1
[frozen]
start = "build/csr_slice/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "The listed gates drove only logic that the changed cones replaced, so they were left without loads and removed."

[[mode]]
name = "func"
sdc = ["constraints/csr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csr_slice_shift.sdc"]

# Port budgets from the Cheraw-CSR floorplan, section Slice port budgets.
# The first entry that names a port binds, so the groups stand ahead of "*".
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.220]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["evt_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The kit has no layout for the memories, so their cells stay empty in the GDS
# and the sign-off takes them as black boxes by their LEF pins.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into eight chains after placement"

# Release 1.2 goals
[[goal]]
figure = "bench_gather_entries_per_reader_cycle_64"
min = 2.85

[[goal]]
figure = "bench_gather_entries_per_reader_cycle"
min = 3.0

[[goal]]
figure = "bench_first_entry_latency_cycles"
max = 17
