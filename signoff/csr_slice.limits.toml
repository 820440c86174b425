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

# Outline at RTL freeze: 164.16 x 185.76 um at 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30495
