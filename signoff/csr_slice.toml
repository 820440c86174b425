# csr_slice sign-off
include = "signoff/csr_slice.limits.toml"
design = "designs/csr_slice.json"

[files]
synth = "build/csr_slice/1_synth.v"
def = "build/csr_slice/6_final.def"
gds = "build/csr_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csr_slice_shift.sdc"]

# Port budgets: half the period on every port in both modes, until budgets
# derived from the top floorplan replace them in the SDC and here.
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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
