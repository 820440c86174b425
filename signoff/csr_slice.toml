# csr_slice sign-off
include = "signoff/csr_slice.limits.toml"
design = "designs/csr_slice.json"

# Layout stage; a trial run may point at another with -D stage=NAME
[vars]
stage = "6_final"

[files]
synth = "build/csr_slice/1_synth.v"
def = "build/csr_slice/$stage.def"
gds = "build/csr_slice/6_final.gds"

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
