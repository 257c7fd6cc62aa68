include = "signoff/btb_top.limits.toml"
design = "design.json"

[files]
synth = "build/btb_top/1_synth.v"
def = "build/btb_top/final.def"
gds = "build/btb_top/final.gds"

[[macro]]
name = "btb_way"
lef = "build/btb_way/views/btb_way.lef"
gds = "build/btb_way/final.gds"
lib = { slow = "build/btb_way/views/btb_way_slow.lib", typical = "build/btb_way/views/btb_way_typical.lib", fast = "build/btb_way/views/btb_way_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/btb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_top.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode hands both reset pins straight to the flops so that the tester controls reset in shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after the floorplan"

# scan ports in functional mode, with the update port's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
