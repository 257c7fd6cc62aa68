# Release 2.2, a metal-only change of release 2.1's routed top, is held to
# the limits of release 2.1's top.

kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power counted at 1 GHz: 1.2 mW at 800 MHz scaled with the clock.
[power]
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.040]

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

# Port budgets of the 800 MHz grade scaled with the period.
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "pred_*"
modes = ["func"]
output_ns = [0.0, 0.448]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_holdoff_pct"
max = 3.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 6

# Drop-in for the released top: its outline of 420.336 x 205.2 um.
[[goal]]
figure = "die_area_um2"
min = 86240
max = 86260

# Release 2.1, power recovery: sign-off's power figure in the workload,
# for the block with its four partitions. The floor is the SRAM power that
# the analysis counts for the block's twenty macros (16 x 2.5 + 4 x 1.5 mW),
# which no design change removes.
[[goal]]
figure = "power_mw"
min = 46.0
max = 88.0
