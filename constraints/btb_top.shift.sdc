# Times in ps, capacitances in fF.

# CLOCKS
# Both clocks shift at 10 ns with rising edges aligned, so paths between
# them are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The direction-table SRAM has a typical view only, so its arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# test_mode is high through scan test, so the tester drives both resets.
# scan_en has no case analysis, so that its switch between shift and capture
# is timed with its port budget, and both the scan and the functional paths
# time at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester's share is 4 ns of the 10 ns shift cycle on every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axi_clk]

# clk ports
set core_in [get_ports {fetch_* upd_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} -filter "direction == input"]
set core_out [get_ports {fetch_* pred_* upd_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} -filter "direction == output"]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# axi_clk ports
set register_in [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_rready axi_rst_n scan_in[8]} -filter "direction == input"]
set register_out [get_ports {axi_* scan_out[8]} -filter "direction == output"]
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out
