kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power counted at 1 GHz: 2.0 mW at 800 MHz scaled with the clock.
[power]
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Drop-in for the released partition: its outline of 92.88 x 174.96 um.
[[goal]]
figure = "die_area_um2"
min = 16240
max = 16260

# Release 2.1, power recovery: sign-off's power figure in the workload.
# The floor is the SRAM power that the analysis counts for the four
# macros (4 x 2.5 mW), which no design change removes.
[[goal]]
figure = "power_mw"
min = 10.0
max = 18.0
