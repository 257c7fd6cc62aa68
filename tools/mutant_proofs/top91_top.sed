# rtl/top/btb_top.sv, rtl/way/btb_way.sv, rtl/common/btb_sram_256x128.sv and
# tb/models/fakeram_256x128.sv: u_way1 takes renamed copies down to the SRAM
# model, and every other SRAM stays a box
s/^  btb_way u_way1 ($/  btb_way_w1 u_way1 (/
s/^module btb_way$/module btb_way_w1/
s/^    btb_sram_256x128 u_sram ($/    btb_sram_256x128_w1 u_sram (/
s/^module btb_sram_256x128 ($/module btb_sram_256x128_w1 (/
s/^  fakeram_256x128 u_macro ($/  fakeram_256x128_w1 u_macro (/
s/^module fakeram_256x128 ($/module fakeram_256x128_w1 (/
