# Release 2.1: the partition of the 1 GHz grade with its power recovered.
include = "signoff/btb_way_lp.limits.toml"
design = "designs/btb_way_lp.json"

[files]
synth = "build/btb_way_lp/1_synth.v"
def = "build/btb_way_lp/final.def"
gds = "build/btb_way_lp/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/btb_way_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_way.shift.sdc"]

# partition budgets: the top keeps 600 ps of each boundary cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after the floorplan"
