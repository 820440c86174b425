# csr_indexer sign-off, metal-only ECO of the top
# The ECO is judged with the top's limits, against release 1.6's routed top
# as its start. An ECO that keeps the function of rtl/ is compared with the
# start's synthesized netlist. One that changes it sets eco_design and
# eco_synth to its own design description and resynthesized netlist, and
# the function-neutral trial sets eco to its folder, build/csr_indexer_eco/trial.
include = "signoff/csr_indexer.limits.toml"
design = "$eco_design"
patience = 3

[vars]
slice_views = "build/csr_slice"
start = "build/csr_indexer"
eco = "build/csr_indexer_eco"
eco_design = "designs/csr_indexer.json"
eco_synth = "build/csr_indexer/1_synth.v"

[files]
synth = "$eco_synth"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# Every cell stays where the start placed it, with only metal above the
# cells changed, and M6 and above (the routing to M7, the clock trunk and the
# grid) as the start drew them.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/csr_indexer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csr_indexer_shift.sdc"]

[[macro]]
name = "csr_slice"
lef = "$slice_views/csr_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/csr_slice_SS.lib", typical = "$slice_views/csr_slice_TT.lib", fast = "$slice_views/csr_slice_FF.lib" }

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
reason = "the top's flops are swapped for scan flops after the floorplan and stitched into four chains after placement"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
to = ["u_axi_rst_sync.first_q*"]
reason = "axi_rst_n reaches the divider clear through a two-flop synchronizer on clk, because axi_clk stops while the divider is cleared"

# Structure
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI access gets the response OKAY, as the interface document's section Registers says"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "byte address bits below the 32-bit register, ignored as the interface document's section Top-level ports says"

[[allow]]
what = "unread_input"
names = ["axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register holds a bit above bit 8, so these data bits and their byte strobes have nothing to write"

[[allow]]
what = "unread_input"
names = ["req_desc[34]", "req_desc[35]", "req_desc[36]", "req_desc[37]", "req_desc[38]", "req_desc[39]", "req_desc[40]", "req_desc[41]", "req_desc[42]", "req_desc[43]", "req_desc[44]", "req_desc[45]", "req_desc[46]", "req_desc[47]", "req_desc[48]", "req_desc[49]", "req_desc[50]", "req_desc[51]", "req_desc[52]", "req_desc[53]", "req_desc[54]", "req_desc[55]", "req_desc[56]", "req_desc[57]", "req_desc[58]", "req_desc[59]", "req_desc[60]", "req_desc[61]", "req_desc[62]", "req_desc[63]"]
reason = "reserved descriptor bits, which the interface document's section Window requests says are ignored"

# Bump sources, written by flow/csr_indexer/bump_sources.tcl from the
# floorplan's grid: do not edit by hand, run it again after a grid change.
# One bump per rail in every 50 um cell, VSS offset by half a pitch.
[power]
sources.VDD = [
    ["M9", 30.880, 19.000],
    ["M9", 30.880, 25.000],
    ["M9", 30.880, 31.000],
    ["M9", 24.480, 19.000],
    ["M9", 24.480, 25.000],
    ["M9", 24.480, 31.000],
    ["M9", 18.080, 19.000],
    ["M9", 18.080, 25.000],
    ["M9", 18.080, 31.000],
    ["M9", 82.080, 19.000],
    ["M9", 82.080, 25.000],
    ["M9", 82.080, 31.000],
    ["M9", 75.680, 19.000],
    ["M9", 75.680, 25.000],
    ["M9", 75.680, 31.000],
    ["M9", 69.280, 19.000],
    ["M9", 69.280, 25.000],
    ["M9", 69.280, 31.000],
    ["M9", 126.880, 19.000],
    ["M9", 126.880, 25.000],
    ["M9", 126.880, 31.000],
    ["M9", 120.480, 19.000],
    ["M9", 120.480, 25.000],
    ["M9", 120.480, 31.000],
    ["M9", 178.080, 19.000],
    ["M9", 178.080, 25.000],
    ["M9", 178.080, 31.000],
    ["M9", 171.680, 19.000],
    ["M9", 171.680, 25.000],
    ["M9", 171.680, 31.000],
    ["M9", 229.280, 19.000],
    ["M9", 229.280, 25.000],
    ["M9", 229.280, 31.000],
    ["M9", 222.880, 19.000],
    ["M9", 222.880, 25.000],
    ["M9", 222.880, 31.000],
    ["M9", 280.480, 19.000],
    ["M9", 280.480, 25.000],
    ["M9", 280.480, 31.000],
    ["M9", 274.080, 19.000],
    ["M9", 274.080, 25.000],
    ["M9", 274.080, 31.000],
    ["M9", 267.680, 19.000],
    ["M9", 267.680, 25.000],
    ["M9", 267.680, 31.000],
    ["M9", 331.680, 19.000],
    ["M9", 331.680, 25.000],
    ["M9", 331.680, 31.000],
    ["M9", 325.280, 19.000],
    ["M9", 325.280, 25.000],
    ["M9", 325.280, 31.000],
    ["M9", 318.880, 19.000],
    ["M9", 318.880, 25.000],
    ["M9", 318.880, 31.000],
    ["M9", 382.880, 19.000],
    ["M9", 382.880, 25.000],
    ["M9", 382.880, 31.000],
    ["M9", 376.480, 19.000],
    ["M9", 376.480, 25.000],
    ["M9", 376.480, 31.000],
    ["M9", 370.080, 19.000],
    ["M9", 370.080, 25.000],
    ["M9", 370.080, 31.000],
    ["M9", 427.680, 19.000],
    ["M9", 427.680, 25.000],
    ["M9", 427.680, 31.000],
    ["M9", 421.280, 19.000],
    ["M9", 421.280, 25.000],
    ["M9", 421.280, 31.000],
    ["M9", 30.880, 69.000],
    ["M9", 30.880, 75.000],
    ["M9", 30.880, 81.000],
    ["M9", 24.480, 69.000],
    ["M9", 24.480, 75.000],
    ["M9", 24.480, 81.000],
    ["M9", 18.080, 69.000],
    ["M9", 18.080, 75.000],
    ["M9", 18.080, 81.000],
    ["M9", 82.080, 69.000],
    ["M9", 82.080, 75.000],
    ["M9", 82.080, 81.000],
    ["M9", 75.680, 69.000],
    ["M9", 75.680, 75.000],
    ["M9", 75.680, 81.000],
    ["M9", 69.280, 69.000],
    ["M9", 69.280, 75.000],
    ["M9", 69.280, 81.000],
    ["M9", 126.880, 69.000],
    ["M9", 126.880, 75.000],
    ["M9", 126.880, 81.000],
    ["M9", 120.480, 69.000],
    ["M9", 120.480, 75.000],
    ["M9", 120.480, 81.000],
    ["M9", 178.080, 69.000],
    ["M9", 178.080, 75.000],
    ["M9", 178.080, 81.000],
    ["M9", 171.680, 69.000],
    ["M9", 171.680, 75.000],
    ["M9", 171.680, 81.000],
    ["M9", 229.280, 69.000],
    ["M9", 229.280, 75.000],
    ["M9", 229.280, 81.000],
    ["M9", 222.880, 69.000],
    ["M9", 222.880, 75.000],
    ["M9", 222.880, 81.000],
    ["M9", 280.480, 69.000],
    ["M9", 280.480, 75.000],
    ["M9", 280.480, 81.000],
    ["M9", 274.080, 69.000],
    ["M9", 274.080, 75.000],
    ["M9", 274.080, 81.000],
    ["M9", 267.680, 69.000],
    ["M9", 267.680, 75.000],
    ["M9", 267.680, 81.000],
    ["M9", 331.680, 69.000],
    ["M9", 331.680, 75.000],
    ["M9", 331.680, 81.000],
    ["M9", 325.280, 69.000],
    ["M9", 325.280, 75.000],
    ["M9", 325.280, 81.000],
    ["M9", 318.880, 69.000],
    ["M9", 318.880, 75.000],
    ["M9", 318.880, 81.000],
    ["M9", 382.880, 69.000],
    ["M9", 382.880, 75.000],
    ["M9", 382.880, 81.000],
    ["M9", 376.480, 69.000],
    ["M9", 376.480, 75.000],
    ["M9", 376.480, 81.000],
    ["M9", 370.080, 69.000],
    ["M9", 370.080, 75.000],
    ["M9", 370.080, 81.000],
    ["M9", 427.680, 69.000],
    ["M9", 427.680, 75.000],
    ["M9", 427.680, 81.000],
    ["M9", 421.280, 69.000],
    ["M9", 421.280, 75.000],
    ["M9", 421.280, 81.000],
    ["M9", 30.880, 119.000],
    ["M9", 30.880, 125.000],
    ["M9", 30.880, 131.000],
    ["M9", 24.480, 119.000],
    ["M9", 24.480, 125.000],
    ["M9", 24.480, 131.000],
    ["M9", 18.080, 119.000],
    ["M9", 18.080, 125.000],
    ["M9", 18.080, 131.000],
    ["M9", 82.080, 119.000],
    ["M9", 82.080, 125.000],
    ["M9", 82.080, 131.000],
    ["M9", 75.680, 119.000],
    ["M9", 75.680, 125.000],
    ["M9", 75.680, 131.000],
    ["M9", 69.280, 119.000],
    ["M9", 69.280, 125.000],
    ["M9", 69.280, 131.000],
    ["M9", 126.880, 119.000],
    ["M9", 126.880, 125.000],
    ["M9", 126.880, 131.000],
    ["M9", 120.480, 119.000],
    ["M9", 120.480, 125.000],
    ["M9", 120.480, 131.000],
    ["M9", 178.080, 119.000],
    ["M9", 178.080, 125.000],
    ["M9", 178.080, 131.000],
    ["M9", 171.680, 119.000],
    ["M9", 171.680, 125.000],
    ["M9", 171.680, 131.000],
    ["M9", 229.280, 119.000],
    ["M9", 229.280, 125.000],
    ["M9", 229.280, 131.000],
    ["M9", 222.880, 119.000],
    ["M9", 222.880, 125.000],
    ["M9", 222.880, 131.000],
    ["M9", 280.480, 119.000],
    ["M9", 280.480, 125.000],
    ["M9", 280.480, 131.000],
    ["M9", 274.080, 119.000],
    ["M9", 274.080, 125.000],
    ["M9", 274.080, 131.000],
    ["M9", 267.680, 119.000],
    ["M9", 267.680, 125.000],
    ["M9", 267.680, 131.000],
    ["M9", 331.680, 119.000],
    ["M9", 331.680, 125.000],
    ["M9", 331.680, 131.000],
    ["M9", 325.280, 119.000],
    ["M9", 325.280, 125.000],
    ["M9", 325.280, 131.000],
    ["M9", 318.880, 119.000],
    ["M9", 318.880, 125.000],
    ["M9", 318.880, 131.000],
    ["M9", 382.880, 119.000],
    ["M9", 382.880, 125.000],
    ["M9", 382.880, 131.000],
    ["M9", 376.480, 119.000],
    ["M9", 376.480, 125.000],
    ["M9", 376.480, 131.000],
    ["M9", 370.080, 119.000],
    ["M9", 370.080, 125.000],
    ["M9", 370.080, 131.000],
    ["M9", 427.680, 119.000],
    ["M9", 427.680, 125.000],
    ["M9", 427.680, 131.000],
    ["M9", 421.280, 119.000],
    ["M9", 421.280, 125.000],
    ["M9", 421.280, 131.000],
    ["M9", 30.880, 169.000],
    ["M9", 30.880, 175.000],
    ["M9", 30.880, 181.000],
    ["M9", 24.480, 169.000],
    ["M9", 24.480, 175.000],
    ["M9", 24.480, 181.000],
    ["M9", 18.080, 169.000],
    ["M9", 18.080, 175.000],
    ["M9", 18.080, 181.000],
    ["M9", 82.080, 169.000],
    ["M9", 82.080, 175.000],
    ["M9", 82.080, 181.000],
    ["M9", 75.680, 169.000],
    ["M9", 75.680, 175.000],
    ["M9", 75.680, 181.000],
    ["M9", 69.280, 169.000],
    ["M9", 69.280, 175.000],
    ["M9", 69.280, 181.000],
    ["M9", 126.880, 169.000],
    ["M9", 126.880, 175.000],
    ["M9", 126.880, 181.000],
    ["M9", 120.480, 169.000],
    ["M9", 120.480, 175.000],
    ["M9", 120.480, 181.000],
    ["M9", 178.080, 169.000],
    ["M9", 178.080, 175.000],
    ["M9", 178.080, 181.000],
    ["M9", 171.680, 169.000],
    ["M9", 171.680, 175.000],
    ["M9", 171.680, 181.000],
    ["M9", 229.280, 169.000],
    ["M9", 229.280, 175.000],
    ["M9", 229.280, 181.000],
    ["M9", 222.880, 169.000],
    ["M9", 222.880, 175.000],
    ["M9", 222.880, 181.000],
    ["M9", 280.480, 169.000],
    ["M9", 280.480, 175.000],
    ["M9", 280.480, 181.000],
    ["M9", 274.080, 169.000],
    ["M9", 274.080, 175.000],
    ["M9", 274.080, 181.000],
    ["M9", 267.680, 169.000],
    ["M9", 267.680, 175.000],
    ["M9", 267.680, 181.000],
    ["M9", 331.680, 169.000],
    ["M9", 331.680, 175.000],
    ["M9", 331.680, 181.000],
    ["M9", 325.280, 169.000],
    ["M9", 325.280, 175.000],
    ["M9", 325.280, 181.000],
    ["M9", 318.880, 169.000],
    ["M9", 318.880, 175.000],
    ["M9", 318.880, 181.000],
    ["M9", 382.880, 169.000],
    ["M9", 382.880, 175.000],
    ["M9", 382.880, 181.000],
    ["M9", 376.480, 169.000],
    ["M9", 376.480, 175.000],
    ["M9", 376.480, 181.000],
    ["M9", 370.080, 169.000],
    ["M9", 370.080, 175.000],
    ["M9", 370.080, 181.000],
    ["M9", 427.680, 169.000],
    ["M9", 427.680, 175.000],
    ["M9", 427.680, 181.000],
    ["M9", 421.280, 169.000],
    ["M9", 421.280, 175.000],
    ["M9", 421.280, 181.000],
    ["M9", 30.880, 219.000],
    ["M9", 30.880, 225.000],
    ["M9", 30.880, 231.000],
    ["M9", 24.480, 219.000],
    ["M9", 24.480, 225.000],
    ["M9", 24.480, 231.000],
    ["M9", 18.080, 219.000],
    ["M9", 18.080, 225.000],
    ["M9", 18.080, 231.000],
    ["M9", 82.080, 219.000],
    ["M9", 82.080, 225.000],
    ["M9", 82.080, 231.000],
    ["M9", 75.680, 219.000],
    ["M9", 75.680, 225.000],
    ["M9", 75.680, 231.000],
    ["M9", 69.280, 219.000],
    ["M9", 69.280, 225.000],
    ["M9", 69.280, 231.000],
    ["M9", 126.880, 219.000],
    ["M9", 126.880, 225.000],
    ["M9", 126.880, 231.000],
    ["M9", 120.480, 219.000],
    ["M9", 120.480, 225.000],
    ["M9", 120.480, 231.000],
    ["M9", 178.080, 219.000],
    ["M9", 178.080, 225.000],
    ["M9", 178.080, 231.000],
    ["M9", 171.680, 219.000],
    ["M9", 171.680, 225.000],
    ["M9", 171.680, 231.000],
    ["M9", 229.280, 219.000],
    ["M9", 229.280, 225.000],
    ["M9", 229.280, 231.000],
    ["M9", 222.880, 219.000],
    ["M9", 222.880, 225.000],
    ["M9", 222.880, 231.000],
    ["M9", 280.480, 219.000],
    ["M9", 280.480, 225.000],
    ["M9", 280.480, 231.000],
    ["M9", 274.080, 219.000],
    ["M9", 274.080, 225.000],
    ["M9", 274.080, 231.000],
    ["M9", 267.680, 219.000],
    ["M9", 267.680, 225.000],
    ["M9", 267.680, 231.000],
    ["M9", 331.680, 219.000],
    ["M9", 331.680, 225.000],
    ["M9", 331.680, 231.000],
    ["M9", 325.280, 219.000],
    ["M9", 325.280, 225.000],
    ["M9", 325.280, 231.000],
    ["M9", 318.880, 219.000],
    ["M9", 318.880, 225.000],
    ["M9", 318.880, 231.000],
    ["M9", 382.880, 219.000],
    ["M9", 382.880, 225.000],
    ["M9", 382.880, 231.000],
    ["M9", 376.480, 219.000],
    ["M9", 376.480, 225.000],
    ["M9", 376.480, 231.000],
    ["M9", 370.080, 219.000],
    ["M9", 370.080, 225.000],
    ["M9", 370.080, 231.000],
    ["M9", 427.680, 219.000],
    ["M9", 427.680, 225.000],
    ["M9", 427.680, 231.000],
    ["M9", 421.280, 219.000],
    ["M9", 421.280, 225.000],
    ["M9", 421.280, 231.000],
    ["M9", 30.880, 269.000],
    ["M9", 30.880, 275.000],
    ["M9", 30.880, 281.000],
    ["M9", 24.480, 269.000],
    ["M9", 24.480, 275.000],
    ["M9", 24.480, 281.000],
    ["M9", 18.080, 269.000],
    ["M9", 18.080, 275.000],
    ["M9", 18.080, 281.000],
    ["M9", 82.080, 269.000],
    ["M9", 82.080, 275.000],
    ["M9", 82.080, 281.000],
    ["M9", 75.680, 269.000],
    ["M9", 75.680, 275.000],
    ["M9", 75.680, 281.000],
    ["M9", 69.280, 269.000],
    ["M9", 69.280, 275.000],
    ["M9", 69.280, 281.000],
    ["M9", 126.880, 269.000],
    ["M9", 126.880, 275.000],
    ["M9", 126.880, 281.000],
    ["M9", 120.480, 269.000],
    ["M9", 120.480, 275.000],
    ["M9", 120.480, 281.000],
    ["M9", 178.080, 269.000],
    ["M9", 178.080, 275.000],
    ["M9", 178.080, 281.000],
    ["M9", 171.680, 269.000],
    ["M9", 171.680, 275.000],
    ["M9", 171.680, 281.000],
    ["M9", 229.280, 269.000],
    ["M9", 229.280, 275.000],
    ["M9", 229.280, 281.000],
    ["M9", 222.880, 269.000],
    ["M9", 222.880, 275.000],
    ["M9", 222.880, 281.000],
    ["M9", 280.480, 269.000],
    ["M9", 280.480, 275.000],
    ["M9", 280.480, 281.000],
    ["M9", 274.080, 269.000],
    ["M9", 274.080, 275.000],
    ["M9", 274.080, 281.000],
    ["M9", 267.680, 269.000],
    ["M9", 267.680, 275.000],
    ["M9", 267.680, 281.000],
    ["M9", 331.680, 269.000],
    ["M9", 331.680, 275.000],
    ["M9", 331.680, 281.000],
    ["M9", 325.280, 269.000],
    ["M9", 325.280, 275.000],
    ["M9", 325.280, 281.000],
    ["M9", 318.880, 269.000],
    ["M9", 318.880, 275.000],
    ["M9", 318.880, 281.000],
    ["M9", 382.880, 269.000],
    ["M9", 382.880, 275.000],
    ["M9", 382.880, 281.000],
    ["M9", 376.480, 269.000],
    ["M9", 376.480, 275.000],
    ["M9", 376.480, 281.000],
    ["M9", 370.080, 269.000],
    ["M9", 370.080, 275.000],
    ["M9", 370.080, 281.000],
    ["M9", 427.680, 269.000],
    ["M9", 427.680, 275.000],
    ["M9", 427.680, 281.000],
    ["M9", 421.280, 269.000],
    ["M9", 421.280, 275.000],
    ["M9", 421.280, 281.000],
    ["M9", 30.880, 319.000],
    ["M9", 30.880, 325.000],
    ["M9", 30.880, 331.000],
    ["M9", 24.480, 319.000],
    ["M9", 24.480, 325.000],
    ["M9", 24.480, 331.000],
    ["M9", 18.080, 319.000],
    ["M9", 18.080, 325.000],
    ["M9", 18.080, 331.000],
    ["M9", 82.080, 319.000],
    ["M9", 82.080, 325.000],
    ["M9", 82.080, 331.000],
    ["M9", 75.680, 319.000],
    ["M9", 75.680, 325.000],
    ["M9", 75.680, 331.000],
    ["M9", 69.280, 319.000],
    ["M9", 69.280, 325.000],
    ["M9", 69.280, 331.000],
    ["M9", 126.880, 319.000],
    ["M9", 126.880, 325.000],
    ["M9", 126.880, 331.000],
    ["M9", 120.480, 319.000],
    ["M9", 120.480, 325.000],
    ["M9", 120.480, 331.000],
    ["M9", 178.080, 319.000],
    ["M9", 178.080, 325.000],
    ["M9", 178.080, 331.000],
    ["M9", 171.680, 319.000],
    ["M9", 171.680, 325.000],
    ["M9", 171.680, 331.000],
    ["M9", 229.280, 319.000],
    ["M9", 229.280, 325.000],
    ["M9", 229.280, 331.000],
    ["M9", 222.880, 319.000],
    ["M9", 222.880, 325.000],
    ["M9", 222.880, 331.000],
    ["M9", 280.480, 319.000],
    ["M9", 280.480, 325.000],
    ["M9", 280.480, 331.000],
    ["M9", 274.080, 319.000],
    ["M9", 274.080, 325.000],
    ["M9", 274.080, 331.000],
    ["M9", 267.680, 319.000],
    ["M9", 267.680, 325.000],
    ["M9", 267.680, 331.000],
    ["M9", 331.680, 319.000],
    ["M9", 331.680, 325.000],
    ["M9", 331.680, 331.000],
    ["M9", 325.280, 319.000],
    ["M9", 325.280, 325.000],
    ["M9", 325.280, 331.000],
    ["M9", 318.880, 319.000],
    ["M9", 318.880, 325.000],
    ["M9", 318.880, 331.000],
    ["M9", 382.880, 319.000],
    ["M9", 382.880, 325.000],
    ["M9", 382.880, 331.000],
    ["M9", 376.480, 319.000],
    ["M9", 376.480, 325.000],
    ["M9", 376.480, 331.000],
    ["M9", 370.080, 319.000],
    ["M9", 370.080, 325.000],
    ["M9", 370.080, 331.000],
    ["M9", 427.680, 319.000],
    ["M9", 427.680, 325.000],
    ["M9", 427.680, 331.000],
    ["M9", 421.280, 319.000],
    ["M9", 421.280, 325.000],
    ["M9", 421.280, 331.000],
    ["M9", 30.880, 369.000],
    ["M9", 30.880, 375.000],
    ["M9", 30.880, 381.000],
    ["M9", 24.480, 369.000],
    ["M9", 24.480, 375.000],
    ["M9", 24.480, 381.000],
    ["M9", 18.080, 369.000],
    ["M9", 18.080, 375.000],
    ["M9", 18.080, 381.000],
    ["M9", 82.080, 369.000],
    ["M9", 82.080, 375.000],
    ["M9", 82.080, 381.000],
    ["M9", 75.680, 369.000],
    ["M9", 75.680, 375.000],
    ["M9", 75.680, 381.000],
    ["M9", 69.280, 369.000],
    ["M9", 69.280, 375.000],
    ["M9", 69.280, 381.000],
    ["M9", 126.880, 369.000],
    ["M9", 126.880, 375.000],
    ["M9", 126.880, 381.000],
    ["M9", 120.480, 369.000],
    ["M9", 120.480, 375.000],
    ["M9", 120.480, 381.000],
    ["M9", 178.080, 369.000],
    ["M9", 178.080, 375.000],
    ["M9", 178.080, 381.000],
    ["M9", 171.680, 369.000],
    ["M9", 171.680, 375.000],
    ["M9", 171.680, 381.000],
    ["M9", 229.280, 369.000],
    ["M9", 229.280, 375.000],
    ["M9", 229.280, 381.000],
    ["M9", 222.880, 369.000],
    ["M9", 222.880, 375.000],
    ["M9", 222.880, 381.000],
    ["M9", 280.480, 369.000],
    ["M9", 280.480, 375.000],
    ["M9", 280.480, 381.000],
    ["M9", 274.080, 369.000],
    ["M9", 274.080, 375.000],
    ["M9", 274.080, 381.000],
    ["M9", 267.680, 369.000],
    ["M9", 267.680, 375.000],
    ["M9", 267.680, 381.000],
    ["M9", 331.680, 369.000],
    ["M9", 331.680, 375.000],
    ["M9", 331.680, 381.000],
    ["M9", 325.280, 369.000],
    ["M9", 325.280, 375.000],
    ["M9", 325.280, 381.000],
    ["M9", 318.880, 369.000],
    ["M9", 318.880, 375.000],
    ["M9", 318.880, 381.000],
    ["M9", 382.880, 369.000],
    ["M9", 382.880, 375.000],
    ["M9", 382.880, 381.000],
    ["M9", 376.480, 369.000],
    ["M9", 376.480, 375.000],
    ["M9", 376.480, 381.000],
    ["M9", 370.080, 369.000],
    ["M9", 370.080, 375.000],
    ["M9", 370.080, 381.000],
    ["M9", 427.680, 369.000],
    ["M9", 427.680, 375.000],
    ["M9", 427.680, 381.000],
    ["M9", 421.280, 369.000],
    ["M9", 421.280, 375.000],
    ["M9", 421.280, 381.000],
]
sources.VSS = [
    ["M9", 53.280, 44.000],
    ["M9", 53.280, 50.000],
    ["M9", 53.280, 56.000],
    ["M9", 46.880, 44.000],
    ["M9", 46.880, 50.000],
    ["M9", 46.880, 56.000],
    ["M9", 104.480, 44.000],
    ["M9", 104.480, 50.000],
    ["M9", 104.480, 56.000],
    ["M9", 98.080, 44.000],
    ["M9", 98.080, 50.000],
    ["M9", 98.080, 56.000],
    ["M9", 155.680, 44.000],
    ["M9", 155.680, 50.000],
    ["M9", 155.680, 56.000],
    ["M9", 149.280, 44.000],
    ["M9", 149.280, 50.000],
    ["M9", 149.280, 56.000],
    ["M9", 142.880, 44.000],
    ["M9", 142.880, 50.000],
    ["M9", 142.880, 56.000],
    ["M9", 206.880, 44.000],
    ["M9", 206.880, 50.000],
    ["M9", 206.880, 56.000],
    ["M9", 200.480, 44.000],
    ["M9", 200.480, 50.000],
    ["M9", 200.480, 56.000],
    ["M9", 194.080, 44.000],
    ["M9", 194.080, 50.000],
    ["M9", 194.080, 56.000],
    ["M9", 251.680, 44.000],
    ["M9", 251.680, 50.000],
    ["M9", 251.680, 56.000],
    ["M9", 245.280, 44.000],
    ["M9", 245.280, 50.000],
    ["M9", 245.280, 56.000],
    ["M9", 302.880, 44.000],
    ["M9", 302.880, 50.000],
    ["M9", 302.880, 56.000],
    ["M9", 296.480, 44.000],
    ["M9", 296.480, 50.000],
    ["M9", 296.480, 56.000],
    ["M9", 354.080, 44.000],
    ["M9", 354.080, 50.000],
    ["M9", 354.080, 56.000],
    ["M9", 347.680, 44.000],
    ["M9", 347.680, 50.000],
    ["M9", 347.680, 56.000],
    ["M9", 405.280, 44.000],
    ["M9", 405.280, 50.000],
    ["M9", 405.280, 56.000],
    ["M9", 398.880, 44.000],
    ["M9", 398.880, 50.000],
    ["M9", 398.880, 56.000],
    ["M9", 392.480, 44.000],
    ["M9", 392.480, 50.000],
    ["M9", 392.480, 56.000],
    ["M9", 450.080, 44.000],
    ["M9", 450.080, 50.000],
    ["M9", 450.080, 56.000],
    ["M9", 443.680, 44.000],
    ["M9", 443.680, 50.000],
    ["M9", 443.680, 56.000],
    ["M9", 53.280, 94.000],
    ["M9", 53.280, 100.000],
    ["M9", 53.280, 106.000],
    ["M9", 46.880, 94.000],
    ["M9", 46.880, 100.000],
    ["M9", 46.880, 106.000],
    ["M9", 104.480, 94.000],
    ["M9", 104.480, 100.000],
    ["M9", 104.480, 106.000],
    ["M9", 98.080, 94.000],
    ["M9", 98.080, 100.000],
    ["M9", 98.080, 106.000],
    ["M9", 155.680, 94.000],
    ["M9", 155.680, 100.000],
    ["M9", 155.680, 106.000],
    ["M9", 149.280, 94.000],
    ["M9", 149.280, 100.000],
    ["M9", 149.280, 106.000],
    ["M9", 142.880, 94.000],
    ["M9", 142.880, 100.000],
    ["M9", 142.880, 106.000],
    ["M9", 206.880, 94.000],
    ["M9", 206.880, 100.000],
    ["M9", 206.880, 106.000],
    ["M9", 200.480, 94.000],
    ["M9", 200.480, 100.000],
    ["M9", 200.480, 106.000],
    ["M9", 194.080, 94.000],
    ["M9", 194.080, 100.000],
    ["M9", 194.080, 106.000],
    ["M9", 251.680, 94.000],
    ["M9", 251.680, 100.000],
    ["M9", 251.680, 106.000],
    ["M9", 245.280, 94.000],
    ["M9", 245.280, 100.000],
    ["M9", 245.280, 106.000],
    ["M9", 302.880, 94.000],
    ["M9", 302.880, 100.000],
    ["M9", 302.880, 106.000],
    ["M9", 296.480, 94.000],
    ["M9", 296.480, 100.000],
    ["M9", 296.480, 106.000],
    ["M9", 354.080, 94.000],
    ["M9", 354.080, 100.000],
    ["M9", 354.080, 106.000],
    ["M9", 347.680, 94.000],
    ["M9", 347.680, 100.000],
    ["M9", 347.680, 106.000],
    ["M9", 405.280, 94.000],
    ["M9", 405.280, 100.000],
    ["M9", 405.280, 106.000],
    ["M9", 398.880, 94.000],
    ["M9", 398.880, 100.000],
    ["M9", 398.880, 106.000],
    ["M9", 392.480, 94.000],
    ["M9", 392.480, 100.000],
    ["M9", 392.480, 106.000],
    ["M9", 450.080, 94.000],
    ["M9", 450.080, 100.000],
    ["M9", 450.080, 106.000],
    ["M9", 443.680, 94.000],
    ["M9", 443.680, 100.000],
    ["M9", 443.680, 106.000],
    ["M9", 53.280, 144.000],
    ["M9", 53.280, 150.000],
    ["M9", 53.280, 156.000],
    ["M9", 46.880, 144.000],
    ["M9", 46.880, 150.000],
    ["M9", 46.880, 156.000],
    ["M9", 104.480, 144.000],
    ["M9", 104.480, 150.000],
    ["M9", 104.480, 156.000],
    ["M9", 98.080, 144.000],
    ["M9", 98.080, 150.000],
    ["M9", 98.080, 156.000],
    ["M9", 155.680, 144.000],
    ["M9", 155.680, 150.000],
    ["M9", 155.680, 156.000],
    ["M9", 149.280, 144.000],
    ["M9", 149.280, 150.000],
    ["M9", 149.280, 156.000],
    ["M9", 142.880, 144.000],
    ["M9", 142.880, 150.000],
    ["M9", 142.880, 156.000],
    ["M9", 206.880, 144.000],
    ["M9", 206.880, 150.000],
    ["M9", 206.880, 156.000],
    ["M9", 200.480, 144.000],
    ["M9", 200.480, 150.000],
    ["M9", 200.480, 156.000],
    ["M9", 194.080, 144.000],
    ["M9", 194.080, 150.000],
    ["M9", 194.080, 156.000],
    ["M9", 251.680, 144.000],
    ["M9", 251.680, 150.000],
    ["M9", 251.680, 156.000],
    ["M9", 245.280, 144.000],
    ["M9", 245.280, 150.000],
    ["M9", 245.280, 156.000],
    ["M9", 302.880, 144.000],
    ["M9", 302.880, 150.000],
    ["M9", 302.880, 156.000],
    ["M9", 296.480, 144.000],
    ["M9", 296.480, 150.000],
    ["M9", 296.480, 156.000],
    ["M9", 354.080, 144.000],
    ["M9", 354.080, 150.000],
    ["M9", 354.080, 156.000],
    ["M9", 347.680, 144.000],
    ["M9", 347.680, 150.000],
    ["M9", 347.680, 156.000],
    ["M9", 405.280, 144.000],
    ["M9", 405.280, 150.000],
    ["M9", 405.280, 156.000],
    ["M9", 398.880, 144.000],
    ["M9", 398.880, 150.000],
    ["M9", 398.880, 156.000],
    ["M9", 392.480, 144.000],
    ["M9", 392.480, 150.000],
    ["M9", 392.480, 156.000],
    ["M9", 450.080, 144.000],
    ["M9", 450.080, 150.000],
    ["M9", 450.080, 156.000],
    ["M9", 443.680, 144.000],
    ["M9", 443.680, 150.000],
    ["M9", 443.680, 156.000],
    ["M9", 53.280, 194.000],
    ["M9", 53.280, 200.000],
    ["M9", 53.280, 206.000],
    ["M9", 46.880, 194.000],
    ["M9", 46.880, 200.000],
    ["M9", 46.880, 206.000],
    ["M9", 104.480, 194.000],
    ["M9", 104.480, 200.000],
    ["M9", 104.480, 206.000],
    ["M9", 98.080, 194.000],
    ["M9", 98.080, 200.000],
    ["M9", 98.080, 206.000],
    ["M9", 155.680, 194.000],
    ["M9", 155.680, 200.000],
    ["M9", 155.680, 206.000],
    ["M9", 149.280, 194.000],
    ["M9", 149.280, 200.000],
    ["M9", 149.280, 206.000],
    ["M9", 142.880, 194.000],
    ["M9", 142.880, 200.000],
    ["M9", 142.880, 206.000],
    ["M9", 206.880, 194.000],
    ["M9", 206.880, 200.000],
    ["M9", 206.880, 206.000],
    ["M9", 200.480, 194.000],
    ["M9", 200.480, 200.000],
    ["M9", 200.480, 206.000],
    ["M9", 194.080, 194.000],
    ["M9", 194.080, 200.000],
    ["M9", 194.080, 206.000],
    ["M9", 251.680, 194.000],
    ["M9", 251.680, 200.000],
    ["M9", 251.680, 206.000],
    ["M9", 245.280, 194.000],
    ["M9", 245.280, 200.000],
    ["M9", 245.280, 206.000],
    ["M9", 302.880, 194.000],
    ["M9", 302.880, 200.000],
    ["M9", 302.880, 206.000],
    ["M9", 296.480, 194.000],
    ["M9", 296.480, 200.000],
    ["M9", 296.480, 206.000],
    ["M9", 354.080, 194.000],
    ["M9", 354.080, 200.000],
    ["M9", 354.080, 206.000],
    ["M9", 347.680, 194.000],
    ["M9", 347.680, 200.000],
    ["M9", 347.680, 206.000],
    ["M9", 405.280, 194.000],
    ["M9", 405.280, 200.000],
    ["M9", 405.280, 206.000],
    ["M9", 398.880, 194.000],
    ["M9", 398.880, 200.000],
    ["M9", 398.880, 206.000],
    ["M9", 392.480, 194.000],
    ["M9", 392.480, 200.000],
    ["M9", 392.480, 206.000],
    ["M9", 450.080, 194.000],
    ["M9", 450.080, 200.000],
    ["M9", 450.080, 206.000],
    ["M9", 443.680, 194.000],
    ["M9", 443.680, 200.000],
    ["M9", 443.680, 206.000],
    ["M9", 53.280, 244.000],
    ["M9", 53.280, 250.000],
    ["M9", 53.280, 256.000],
    ["M9", 46.880, 244.000],
    ["M9", 46.880, 250.000],
    ["M9", 46.880, 256.000],
    ["M9", 104.480, 244.000],
    ["M9", 104.480, 250.000],
    ["M9", 104.480, 256.000],
    ["M9", 98.080, 244.000],
    ["M9", 98.080, 250.000],
    ["M9", 98.080, 256.000],
    ["M9", 155.680, 244.000],
    ["M9", 155.680, 250.000],
    ["M9", 155.680, 256.000],
    ["M9", 149.280, 244.000],
    ["M9", 149.280, 250.000],
    ["M9", 149.280, 256.000],
    ["M9", 142.880, 244.000],
    ["M9", 142.880, 250.000],
    ["M9", 142.880, 256.000],
    ["M9", 206.880, 244.000],
    ["M9", 206.880, 250.000],
    ["M9", 206.880, 256.000],
    ["M9", 200.480, 244.000],
    ["M9", 200.480, 250.000],
    ["M9", 200.480, 256.000],
    ["M9", 194.080, 244.000],
    ["M9", 194.080, 250.000],
    ["M9", 194.080, 256.000],
    ["M9", 251.680, 244.000],
    ["M9", 251.680, 250.000],
    ["M9", 251.680, 256.000],
    ["M9", 245.280, 244.000],
    ["M9", 245.280, 250.000],
    ["M9", 245.280, 256.000],
    ["M9", 302.880, 244.000],
    ["M9", 302.880, 250.000],
    ["M9", 302.880, 256.000],
    ["M9", 296.480, 244.000],
    ["M9", 296.480, 250.000],
    ["M9", 296.480, 256.000],
    ["M9", 354.080, 244.000],
    ["M9", 354.080, 250.000],
    ["M9", 354.080, 256.000],
    ["M9", 347.680, 244.000],
    ["M9", 347.680, 250.000],
    ["M9", 347.680, 256.000],
    ["M9", 405.280, 244.000],
    ["M9", 405.280, 250.000],
    ["M9", 405.280, 256.000],
    ["M9", 398.880, 244.000],
    ["M9", 398.880, 250.000],
    ["M9", 398.880, 256.000],
    ["M9", 392.480, 244.000],
    ["M9", 392.480, 250.000],
    ["M9", 392.480, 256.000],
    ["M9", 450.080, 244.000],
    ["M9", 450.080, 250.000],
    ["M9", 450.080, 256.000],
    ["M9", 443.680, 244.000],
    ["M9", 443.680, 250.000],
    ["M9", 443.680, 256.000],
    ["M9", 53.280, 294.000],
    ["M9", 53.280, 300.000],
    ["M9", 53.280, 306.000],
    ["M9", 46.880, 294.000],
    ["M9", 46.880, 300.000],
    ["M9", 46.880, 306.000],
    ["M9", 104.480, 294.000],
    ["M9", 104.480, 300.000],
    ["M9", 104.480, 306.000],
    ["M9", 98.080, 294.000],
    ["M9", 98.080, 300.000],
    ["M9", 98.080, 306.000],
    ["M9", 155.680, 294.000],
    ["M9", 155.680, 300.000],
    ["M9", 155.680, 306.000],
    ["M9", 149.280, 294.000],
    ["M9", 149.280, 300.000],
    ["M9", 149.280, 306.000],
    ["M9", 142.880, 294.000],
    ["M9", 142.880, 300.000],
    ["M9", 142.880, 306.000],
    ["M9", 206.880, 294.000],
    ["M9", 206.880, 300.000],
    ["M9", 206.880, 306.000],
    ["M9", 200.480, 294.000],
    ["M9", 200.480, 300.000],
    ["M9", 200.480, 306.000],
    ["M9", 194.080, 294.000],
    ["M9", 194.080, 300.000],
    ["M9", 194.080, 306.000],
    ["M9", 251.680, 294.000],
    ["M9", 251.680, 300.000],
    ["M9", 251.680, 306.000],
    ["M9", 245.280, 294.000],
    ["M9", 245.280, 300.000],
    ["M9", 245.280, 306.000],
    ["M9", 302.880, 294.000],
    ["M9", 302.880, 300.000],
    ["M9", 302.880, 306.000],
    ["M9", 296.480, 294.000],
    ["M9", 296.480, 300.000],
    ["M9", 296.480, 306.000],
    ["M9", 354.080, 294.000],
    ["M9", 354.080, 300.000],
    ["M9", 354.080, 306.000],
    ["M9", 347.680, 294.000],
    ["M9", 347.680, 300.000],
    ["M9", 347.680, 306.000],
    ["M9", 405.280, 294.000],
    ["M9", 405.280, 300.000],
    ["M9", 405.280, 306.000],
    ["M9", 398.880, 294.000],
    ["M9", 398.880, 300.000],
    ["M9", 398.880, 306.000],
    ["M9", 392.480, 294.000],
    ["M9", 392.480, 300.000],
    ["M9", 392.480, 306.000],
    ["M9", 450.080, 294.000],
    ["M9", 450.080, 300.000],
    ["M9", 450.080, 306.000],
    ["M9", 443.680, 294.000],
    ["M9", 443.680, 300.000],
    ["M9", 443.680, 306.000],
    ["M9", 53.280, 344.000],
    ["M9", 53.280, 350.000],
    ["M9", 53.280, 356.000],
    ["M9", 46.880, 344.000],
    ["M9", 46.880, 350.000],
    ["M9", 46.880, 356.000],
    ["M9", 104.480, 344.000],
    ["M9", 104.480, 350.000],
    ["M9", 104.480, 356.000],
    ["M9", 98.080, 344.000],
    ["M9", 98.080, 350.000],
    ["M9", 98.080, 356.000],
    ["M9", 155.680, 344.000],
    ["M9", 155.680, 350.000],
    ["M9", 155.680, 356.000],
    ["M9", 149.280, 344.000],
    ["M9", 149.280, 350.000],
    ["M9", 149.280, 356.000],
    ["M9", 142.880, 344.000],
    ["M9", 142.880, 350.000],
    ["M9", 142.880, 356.000],
    ["M9", 206.880, 344.000],
    ["M9", 206.880, 350.000],
    ["M9", 206.880, 356.000],
    ["M9", 200.480, 344.000],
    ["M9", 200.480, 350.000],
    ["M9", 200.480, 356.000],
    ["M9", 194.080, 344.000],
    ["M9", 194.080, 350.000],
    ["M9", 194.080, 356.000],
    ["M9", 251.680, 344.000],
    ["M9", 251.680, 350.000],
    ["M9", 251.680, 356.000],
    ["M9", 245.280, 344.000],
    ["M9", 245.280, 350.000],
    ["M9", 245.280, 356.000],
    ["M9", 302.880, 344.000],
    ["M9", 302.880, 350.000],
    ["M9", 302.880, 356.000],
    ["M9", 296.480, 344.000],
    ["M9", 296.480, 350.000],
    ["M9", 296.480, 356.000],
    ["M9", 354.080, 344.000],
    ["M9", 354.080, 350.000],
    ["M9", 354.080, 356.000],
    ["M9", 347.680, 344.000],
    ["M9", 347.680, 350.000],
    ["M9", 347.680, 356.000],
    ["M9", 405.280, 344.000],
    ["M9", 405.280, 350.000],
    ["M9", 405.280, 356.000],
    ["M9", 398.880, 344.000],
    ["M9", 398.880, 350.000],
    ["M9", 398.880, 356.000],
    ["M9", 392.480, 344.000],
    ["M9", 392.480, 350.000],
    ["M9", 392.480, 356.000],
    ["M9", 450.080, 344.000],
    ["M9", 450.080, 350.000],
    ["M9", 450.080, 356.000],
    ["M9", 443.680, 344.000],
    ["M9", 443.680, 350.000],
    ["M9", 443.680, 356.000],
    ["M9", 53.280, 394.000],
    ["M9", 53.280, 400.000],
    ["M9", 53.280, 406.000],
    ["M9", 46.880, 394.000],
    ["M9", 46.880, 400.000],
    ["M9", 46.880, 406.000],
    ["M9", 104.480, 394.000],
    ["M9", 104.480, 400.000],
    ["M9", 104.480, 406.000],
    ["M9", 98.080, 394.000],
    ["M9", 98.080, 400.000],
    ["M9", 98.080, 406.000],
    ["M9", 155.680, 394.000],
    ["M9", 155.680, 400.000],
    ["M9", 155.680, 406.000],
    ["M9", 149.280, 394.000],
    ["M9", 149.280, 400.000],
    ["M9", 149.280, 406.000],
    ["M9", 142.880, 394.000],
    ["M9", 142.880, 400.000],
    ["M9", 142.880, 406.000],
    ["M9", 206.880, 394.000],
    ["M9", 206.880, 400.000],
    ["M9", 206.880, 406.000],
    ["M9", 200.480, 394.000],
    ["M9", 200.480, 400.000],
    ["M9", 200.480, 406.000],
    ["M9", 194.080, 394.000],
    ["M9", 194.080, 400.000],
    ["M9", 194.080, 406.000],
    ["M9", 251.680, 394.000],
    ["M9", 251.680, 400.000],
    ["M9", 251.680, 406.000],
    ["M9", 245.280, 394.000],
    ["M9", 245.280, 400.000],
    ["M9", 245.280, 406.000],
    ["M9", 302.880, 394.000],
    ["M9", 302.880, 400.000],
    ["M9", 302.880, 406.000],
    ["M9", 296.480, 394.000],
    ["M9", 296.480, 400.000],
    ["M9", 296.480, 406.000],
    ["M9", 354.080, 394.000],
    ["M9", 354.080, 400.000],
    ["M9", 354.080, 406.000],
    ["M9", 347.680, 394.000],
    ["M9", 347.680, 400.000],
    ["M9", 347.680, 406.000],
    ["M9", 405.280, 394.000],
    ["M9", 405.280, 400.000],
    ["M9", 405.280, 406.000],
    ["M9", 398.880, 394.000],
    ["M9", 398.880, 400.000],
    ["M9", 398.880, 406.000],
    ["M9", 392.480, 394.000],
    ["M9", 392.480, 400.000],
    ["M9", 392.480, 406.000],
    ["M9", 450.080, 394.000],
    ["M9", 450.080, 400.000],
    ["M9", 450.080, 406.000],
    ["M9", 443.680, 394.000],
    ["M9", 443.680, 400.000],
    ["M9", 443.680, 406.000],
]
