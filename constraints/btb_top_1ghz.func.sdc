# Times in ps, capacitances in fF.
# The 1 GHz grade (release 2.0).

# CLOCKS
# axi_clk is clk divided by two outside the block with rising edges aligned,
# so paths between the two domains are timed as synchronous.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# CLOCK OFFSET
# A chip clocked for release 1.1 may deliver axi_clk up to 86.3 ps early and
# 39.5 ps late against clk at the pins (integration notes). The grade takes
# that window unchanged, as uncertainty between the two clocks on top of the
# 40 ps setup and 10 ps hold margins: a late axi_clk shortens paths into clk
# and lengthens those out of it, an early one the reverse.
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 79.5
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 96.3
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 126.3
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 49.5

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The direction-table SRAM has a typical view only, so its arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# test_mode is low outside test, so both reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Place and route sets flow_scan_free to leave scan enable open, so that the
# shift paths also get hold repair.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # scan_en is low outside scan test
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axi_clk]

# fetch, west edge
set fetch [get_ports {fetch_valid fetch_addr[*] fetch_redirect fetch_redirect_*}]
set_input_delay {*}$core -max 400 $fetch
set_input_delay {*}$core -min 0 $fetch
set_output_delay {*}$core -max 400 [get_ports fetch_ready]
set_output_delay {*}$core -min 0 [get_ports fetch_ready]

# prediction, east edge
set prediction [get_ports pred_*]
set_output_delay {*}$core -max 448 $prediction
set_output_delay {*}$core -min 0 $prediction

# update, south edge
set update [get_ports upd_* -filter "direction == input"]
set_input_delay {*}$core -max 500 $update
set_input_delay {*}$core -min 0 $update
set_output_delay {*}$core -max 500 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# AXI4-Lite, south edge
set axi_in [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_rready} -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$register -max 1000 $axi_in
set_input_delay {*}$register -min 0 $axi_in
set_output_delay {*}$register -max 1000 $axi_out
set_output_delay {*}$register -min 0 $axi_out

# scan chains, south edge
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 1000 [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max 1000 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core -max 500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# RESETS
# rst_n and axi_rst_n assert without a clock and are released through their
# synchronizers, so each carries a bound from the pin in place of a clocked
# budget: one cycle of its domain less setup uncertainty. The assertion
# reaches the ready outputs only through the synchronizers' asynchronous
# clear, an arc that the timer does not trace, so no bound to the outputs is
# set here.
set_max_delay 960 -ignore_clock_latency -from [get_ports rst_n]
# reset assertion is asynchronous and has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n gets the same bound on its own cycle
set_max_delay 1960 -ignore_clock_latency -from [get_ports axi_rst_n]
# axi_rst_n assertion is asynchronous as well
set_false_path -hold -from [get_ports axi_rst_n]
