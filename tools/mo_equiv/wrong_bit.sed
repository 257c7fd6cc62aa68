s/w_recent <= axi_wdata\[3\];/w_recent <= axi_wdata[2];/
s/assign write_recent = w_take ? axi_wdata\[3\] : w_recent;/assign write_recent = w_take ? axi_wdata[2] : w_recent;/
