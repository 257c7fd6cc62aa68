# Slack of the paths through the nets and pins that a metal-only change
# touches, and the clock arrival at every sink of its edited clock nets, at
# one corner of one layout. The same lists run on the release before the
# change and after it, and change_paths.py sets the two side by side.
set corner $::env(PATHS_CORNER)
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design btb_top
read_spef $::env(PATHS_SPEF)
set ::sta_preset_clear_arcs_enabled 1
# The helper of the port budgets counts them from the propagated clock tree,
# as in sign-off, once this is set.
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# get_property gives times in the constraints' unit, ps
proc ps {value} {
    if {$value eq "INF" || $value eq "-INF" || $value eq ""} {
        return -
    }
    format %.1f $value
}

set out [open $::env(PATHS_OUT) w]
puts $out "kind\tobject\tpoint\tsetup_ps\thold_ps"

# NETS: worst slack through each driver pin
foreach name $::env(PATHS_NETS) {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $out "net\t$name\t-\tmissing\tmissing"
        continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach port [get_ports -quiet -of_objects $net] {
        lappend drivers $port
    }
    foreach pin $drivers {
        puts $out "net\t$name\t[get_full_name $pin]\t[ps [get_property $pin slack_max]]\t[ps [get_property $pin slack_min]]"
    }
}

# PINS: worst slack through each pin
foreach name $::env(PATHS_PINS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $out "pin\t$name\t-\tmissing\tmissing"
        continue
    }
    puts $out "pin\t$name\t[get_full_name [get_nets -of_objects $pin]]\t[ps [get_property $pin slack_max]]\t[ps [get_property $pin slack_min]]"
}

# CLOCK SINKS: arrival at each clock pin of the edited clock nets
foreach name $::env(PATHS_CLOCK_NETS) {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $out "clock\t$name\t-\tmissing\tmissing"
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        puts $out "clock\t$name\t[get_full_name $pin]\t[ps [get_property $pin arrival_max_rise]]\t[ps [get_property $pin arrival_min_rise]]"
    }
}
close $out
puts "paths: $corner written to $::env(PATHS_OUT)"
