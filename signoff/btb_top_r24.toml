# Release 2.4: release 2.3's top with a write held through a core reset, laid
# out afresh on release 2.1's partition and held to release 2.1's limits.
include = "signoff/btb_top_lp.limits.toml"
name = "btb_top_r24"
design = "designs/btb_top_r24.json"

# axi_clk is clk divided by two outside the block, with rising edges aligned,
# and the SDC times the two as one.
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/btb_top_r24/1_synth.v"
def = "build/btb_top_r24/final.def"
gds = "build/btb_top_r24/final.gds"

[[macro]]
name = "btb_way"
lef = "build/btb_way_lp/views/btb_way.lef"
gds = "build/btb_way_lp/final.gds"
lib = { slow = "build/btb_way_lp/views/btb_way_slow.lib", typical = "build/btb_way_lp/views/btb_way_typical.lib", fast = "build/btb_way_lp/views/btb_way_fast.lib" }
report = "build/signoff/btb_way_lp/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Bumps of the floorplan's model: each rail has a bump every 50 um, and each
# bump feeds the M9 straps of its net under its 16 um pad at the bump's
# centre (written by the floorplan to build/btb_top_r24/power_sources.toml).
[power]
sources.VDD = [["M9", 20.200, 25.000], ["M9", 9.400, 25.000], ["M9", 63.400, 25.000], ["M9", 117.400, 25.000], ["M9", 106.600, 25.000], ["M9", 160.600, 25.000], ["M9", 214.600, 25.000], ["M9", 268.600, 25.000], ["M9", 257.800, 25.000], ["M9", 311.800, 25.000], ["M9", 365.800, 25.000], ["M9", 355.000, 25.000], ["M9", 409.000, 25.000], ["M9", 41.800, 75.000], ["M9", 31.000, 75.000], ["M9", 85.000, 75.000], ["M9", 139.000, 75.000], ["M9", 193.000, 75.000], ["M9", 182.200, 75.000], ["M9", 236.200, 75.000], ["M9", 290.200, 75.000], ["M9", 344.200, 75.000], ["M9", 333.400, 75.000], ["M9", 387.400, 75.000], ["M9", 20.200, 125.000], ["M9", 9.400, 125.000], ["M9", 63.400, 125.000], ["M9", 117.400, 125.000], ["M9", 106.600, 125.000], ["M9", 160.600, 125.000], ["M9", 214.600, 125.000], ["M9", 268.600, 125.000], ["M9", 257.800, 125.000], ["M9", 311.800, 125.000], ["M9", 365.800, 125.000], ["M9", 355.000, 125.000], ["M9", 409.000, 125.000], ["M9", 41.800, 175.000], ["M9", 31.000, 175.000], ["M9", 85.000, 175.000], ["M9", 139.000, 175.000], ["M9", 193.000, 175.000], ["M9", 182.200, 175.000], ["M9", 236.200, 175.000], ["M9", 290.200, 175.000], ["M9", 344.200, 175.000], ["M9", 333.400, 175.000], ["M9", 387.400, 175.000]]
sources.VSS = [["M9", 36.400, 25.000], ["M9", 90.400, 25.000], ["M9", 79.600, 25.000], ["M9", 144.400, 25.000], ["M9", 133.600, 25.000], ["M9", 187.600, 25.000], ["M9", 241.600, 25.000], ["M9", 230.800, 25.000], ["M9", 284.800, 25.000], ["M9", 338.800, 25.000], ["M9", 392.800, 25.000], ["M9", 382.000, 25.000], ["M9", 14.800, 75.000], ["M9", 68.800, 75.000], ["M9", 58.000, 75.000], ["M9", 112.000, 75.000], ["M9", 166.000, 75.000], ["M9", 155.200, 75.000], ["M9", 220.000, 75.000], ["M9", 209.200, 75.000], ["M9", 263.200, 75.000], ["M9", 317.200, 75.000], ["M9", 306.400, 75.000], ["M9", 360.400, 75.000], ["M9", 414.400, 75.000], ["M9", 36.400, 125.000], ["M9", 90.400, 125.000], ["M9", 79.600, 125.000], ["M9", 144.400, 125.000], ["M9", 133.600, 125.000], ["M9", 187.600, 125.000], ["M9", 241.600, 125.000], ["M9", 230.800, 125.000], ["M9", 284.800, 125.000], ["M9", 338.800, 125.000], ["M9", 392.800, 125.000], ["M9", 382.000, 125.000], ["M9", 14.800, 175.000], ["M9", 68.800, 175.000], ["M9", 58.000, 175.000], ["M9", 112.000, 175.000], ["M9", 166.000, 175.000], ["M9", 155.200, 175.000], ["M9", 220.000, 175.000], ["M9", 209.200, 175.000], ["M9", 263.200, 175.000], ["M9", 317.200, 175.000], ["M9", 306.400, 175.000], ["M9", 360.400, 175.000], ["M9", 414.400, 175.000]]

[[mode]]
name = "func"
sdc = ["constraints/btb_top_1ghz.func.sdc"]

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

[[allow]]
what = "unread_input"
names = ["fetch_addr[0]", "fetch_addr[1]", "upd_pc[0]", "upd_pc[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "bits 1:0 of the fetch, update and AXI byte addresses fall inside one instruction or register and are not used"

[[allow]]
what = "unread_input"
names = ["upd_target[0]", "upd_target[1]", "upd_target[45]", "upd_target[46]", "upd_target[47]"]
reason = "a slot stores upd_target[44:2], and a prediction takes the top three target bits from the fetch address"

[[allow]]
what = "unread_input"
names = ["axi_wdata[6]", "axi_wdata[7]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the only writable fields are CTRL bits 3:0, 5:4, 8 and 15:12 and CMD bits 1:0, so the other data bits and the strobes of bytes 2 and 3 reach no register"

[[inserted]]
hold = { scan_en = 0, "u_way0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after the floorplan; each chain now runs through the top's flops into the first way's scan input, which only the way's scan muxes read while scan_en is low"

# scan ports in functional mode, with the update port's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Drop-in for release 2.3: ports, pins, pin order and outline as in release
# 2.1's routed top, which releases 2.2 and 2.3 kept.
[frozen]
start = "build/btb_top_lp/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 replaces release 2.3 in the same place on the chip"
