set core [at_mean_arrival clk]
set register [at_mean_arrival axi_clk]
set inputs [get_ports in_a]
set_input_delay {*}$core -max 400 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 448 [get_ports out_a]
set_output_delay {*}$core -min 0 [get_ports out_a]
set_output_delay {*}$core -max 500 [get_ports out_b]
set_output_delay {*}$core -min 0 [get_ports out_b]
set_output_delay {*}$register -max 1000 [get_ports out_c]
set_output_delay {*}$register -min 0 [get_ports out_c]
set_max_delay 960 -ignore_clock_latency -from [get_ports rst_n]
