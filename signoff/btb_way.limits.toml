kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Outline at 54% starting utilization of the frozen RTL's synthesis:
# (3,161 um2 of cells + 5,618 um2 of SRAM) / 0.54 = 16,257 um2, held to
# 54 +/- 0.5 points.
[[goal]]
figure = "die_area_um2"
min = 16100
max = 16410
