# Times in ps, capacitances in fF.

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its own arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester's share is 4 ns of the 10 ns shift cycle on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lookup in
set lookup [get_ports {lkp_valid lkp_addr[*]}]
set_input_delay {*}$outside -max 4000 $lookup
set_input_delay {*}$outside -min 0 $lookup

# update in
set update [get_ports {wu_valid wu_alloc wu_addr[*] wu_type[*] wu_taken wu_target[*] wu_stamp[*] wu_parity_inject inv_req}]
set_input_delay {*}$outside -max 4000 $update
set_input_delay {*}$outside -min 0 $update

# way number, reset and scan in
# scan_en has no case analysis, so that its switch between shift and capture
# is timed with this budget, and both the scan and the functional paths time
# at the shift clock.
set control [get_ports {way_id[*] rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $control
set_input_delay {*}$outside -min 0 $control

# return out
set returned [get_ports {ret_*}]
set_output_delay {*}$outside -max 4000 $returned
set_output_delay {*}$outside -min 0 $returned

# update flow out and scan out
set flow [get_ports {wu_release[*] wu_dropped holdoff_req busy scan_out[*]}]
set_output_delay {*}$outside -max 4000 $flow
set_output_delay {*}$outside -min 0 $flow
