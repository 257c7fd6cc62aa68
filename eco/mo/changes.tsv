# Release 2.2 gate-level change on release 2.1's spare cells. Each line
# connects one pin to a net. A pin of a released cell that names a new net
# leaves its released net, and a spare pin leaves its tie or clock net.
# New nets are named eco_*. Written by hand: no tool computes the patch.
# instance	pin	net	signal
# PORT BUFFER OF axi_wdata[3], cluster 10: every input meets a buffer first
spare_10_buf	A	axi_wdata[3]	axi_wdata[3]
spare_10_buf	Y	eco_wdata3	axi_wdata[3], buffered
# HELD DATA BIT u_csr.w_recent, cluster 10, stored true so QN is inverted
spare_10_flop	CLK	clknet_leaf_1_axi_clk	axi_clk (plain leaf)
spare_10_flop	QN	eco_w_recent_n	!u_csr.w_recent
spare_10_nor_0	A	_04683_	u_csr.w_take
spare_10_nor_0	B	eco_w_recent_n	!u_csr.w_recent
spare_10_nor_0	Y	eco_w_recent_keep	!u_csr.w_take & u_csr.w_recent
spare_10_ao	A1	_04683_	u_csr.w_take
spare_10_ao	A2	eco_wdata3	axi_wdata[3], buffered
spare_10_ao	B	eco_w_recent_keep	!u_csr.w_take & u_csr.w_recent
spare_10_ao	Y	eco_write_recent	u_csr.write_recent
spare_10_nand_0	A	net1983	u_csr.rst_n (synchronized AXI reset)
spare_10_nand_0	B	eco_write_recent	u_csr.write_recent
spare_10_nand_0	Y	eco_w_recent_next_n	!(u_csr.rst_n & u_csr.write_recent)
spare_10_nor_1	A	net1605	scan_en
spare_10_nor_1	B	eco_w_recent_next_n	!(u_csr.rst_n & u_csr.write_recent)
spare_10_nor_1	Y	eco_w_recent_next	!scan_en & next u_csr.w_recent
# scan mux of the held bit, cluster 11: first on the cut axi_clk chain
spare_11_ao	A1	net1605	scan_en
spare_11_ao	A2	_02010_	scan in from u_csr.ar_word[5]
spare_11_ao	B	eco_w_recent_next	!scan_en & next u_csr.w_recent
spare_11_ao	Y	eco_w_recent_d	D of u_csr.w_recent
spare_10_flop	D	eco_w_recent_d	D of u_csr.w_recent
# FIELD u_csr.recent_dis, cluster 9, stored true so QN is inverted
spare_9_flop	CLK	clknet_leaf_1_axi_clk	axi_clk (plain leaf)
spare_9_flop	QN	eco_recent_dis_n	!u_csr.recent_dis
spare_9_nand_0	A	_04693_	u_csr.ctrl_write | !u_csr.rst_n (CTRL gate enable)
spare_9_nand_0	B	_07253_	u_csr.write_strb[0]
spare_9_nand_0	Y	eco_ctrl_low_write_n	!(CTRL write with strobe 0)
spare_9_inv_0	A	eco_ctrl_low_write_n	!(CTRL write with strobe 0)
spare_9_inv_0	Y	eco_ctrl_low_write	CTRL write with strobe 0
spare_9_nor_0	A	eco_ctrl_low_write	CTRL write with strobe 0
spare_9_nor_0	B	eco_recent_dis_n	!u_csr.recent_dis
spare_9_nor_0	Y	eco_recent_dis_keep	no write & u_csr.recent_dis
spare_9_ao	A1	eco_ctrl_low_write	CTRL write with strobe 0
spare_9_ao	A2	eco_write_recent	u_csr.write_recent
spare_9_ao	B	eco_recent_dis_keep	no write & u_csr.recent_dis
spare_9_ao	Y	eco_recent_dis_mux	written or held u_csr.recent_dis
spare_9_nand_1	A	net1983	u_csr.rst_n (synchronized AXI reset)
spare_9_nand_1	B	eco_recent_dis_mux	written or held u_csr.recent_dis
spare_9_nand_1	Y	eco_recent_dis_next_n	!(u_csr.rst_n & written or held)
spare_9_nor_1	A	net1609	scan_en
spare_9_nor_1	B	eco_recent_dis_next_n	!(u_csr.rst_n & written or held)
spare_9_nor_1	Y	eco_recent_dis_next	!scan_en & next u_csr.recent_dis
spare_9_inv_1	A	eco_recent_dis_n	!u_csr.recent_dis
spare_9_inv_1	Y	eco_recent_dis	u_csr.recent_dis
# scan mux of the field, cluster 17: second on the cut axi_clk chain
spare_17_ao	A1	net1609	scan_en
spare_17_ao	A2	eco_w_recent_n	scan in from u_csr.w_recent
spare_17_ao	B	eco_recent_dis_next	!scan_en & next u_csr.recent_dis
spare_17_ao	Y	eco_recent_dis_d	D of u_csr.recent_dis
spare_9_flop	D	eco_recent_dis_d	D of u_csr.recent_dis
u_csr.ar_word\[4\]$_DFFE_PP_	SI	eco_recent_dis_n	scan in from u_csr.recent_dis
# JOIN INTO THE RECENT TABLE'S RESET, cluster 8: the reset input of its reset-or-clear gate
spare_8_inv_0	A	_07319_	!u_update_queue.rst_n
spare_8_inv_0	Y	eco_recent_rst_n_local	u_update_queue.rst_n
spare_8_buf	A	eco_recent_dis_n	!u_csr.recent_dis
spare_8_buf	Y	eco_recent_dis_n_late	!u_csr.recent_dis, delayed for hold into clk
spare_8_nand_0	A	eco_recent_dis_n_late	!u_csr.recent_dis, delayed for hold into clk
spare_8_nand_0	B	eco_recent_rst_n_local	u_update_queue.rst_n
spare_8_nand_0	Y	eco_recent_rst	!u_update_queue.recent_rst_n
_21400_	B1	eco_recent_rst	!u_update_queue.recent_rst_n
_21400_	B2	eco_recent_rst	!u_update_queue.recent_rst_n
# CTRL READ BIT 3, cluster 8
spare_8_ao	A1	_06856_	u_csr.ar_word == CTRL
spare_8_ao	A2	eco_recent_dis	u_csr.recent_dis
spare_8_ao	B	_06909_	read_value[3], second term
spare_8_ao	Y	eco_read_value3	read_value[3], second term with CTRL bit 3
_16398_	B2	eco_read_value3	read_value[3], second term with CTRL bit 3
_16398_	B3	eco_read_value3	read_value[3], second term with CTRL bit 3
