# Session set-up of the top after placement. The partition's set-up loads
# the kit and the SRAM at both corners, and each corner then takes the ways'
# own timing view.
source flow/btb_way_1ghz/corners.tcl
set design btb_top

# The reset pins reach the ready outputs through the synchronizers'
# asynchronous clear. The timer traces that arc only when asked, and without
# it hold repair delays rst_n for removal without seeing the bound to the
# ready outputs.
set ::sta_preset_clear_arcs_enabled 1
read_liberty -corner slow $::env(WAY_VIEWS)/btb_way_slow.lib
read_liberty -corner fast $::env(WAY_VIEWS)/btb_way_fast.lib

# The kit leaves M8 and M9 without resistance, which stops power analysis.
proc read_top_constraints {} {
    read_constraints
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # read_constraints leaves out the setup of scan_en, as in the partition.

    # The shift mode clocks both reset pins like other inputs and times
    # removal at their synchronizers, which the functional mode leaves out.
    # The flow gives the pins the shift mode's least input delay, so that
    # hold repair covers removal too.
    unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axi_rst_n]
}

