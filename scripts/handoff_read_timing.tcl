# The session reads one library, so it is the only one there.
proc count_liberty {path} {
    set libraries [sta::liberty_library_iterator]
    while {[$libraries has_next]} {
        set library [$libraries next]
        set cells 0
        set pins 0
        set arcs 0
        foreach cell [$library find_liberty_cells_matching * 0 0] {
            incr cells
            set ports [$cell liberty_port_iterator]
            while {[$ports has_next]} {
                set port [$ports next]
                if {[$port is_bus]} {
                    set members [$port member_iterator]
                    while {[$members has_next]} {
                        $members next
                        incr pins
                    }
                    $members finish
                } else {
                    incr pins
                }
            }
            $ports finish
            foreach arc_set [$cell timing_arc_sets] {
                incr arcs [llength [$arc_set timing_arcs]]
            }
        }
        $libraries finish
        return [list [$library name] $cells $pins $arcs]
    }
    $libraries finish
    error "$path was not read"
}

# LIBERTY
if {$::env(HANDOFF_READ) eq "liberty"} {
    set path $::env(HANDOFF_LIBERTY)
    read_liberty $path
    lassign [count_liberty $path] name cells pins arcs
    if {!$cells || !$arcs} {
        error "$path: $cells cells, $arcs arcs"
    }
    puts "read: library $name, $cells cells, $pins pins, $arcs arcs"
} else {
    # CONSTRAINTS
    # Against the hand-off netlist of the level, with every cell's view, so
    # that each object the constraints name must match. The kit's own
    # warning on its output-port timing groups is silenced, as the kit's
    # liberty_suppressions.tcl does in OpenROAD, since it concerns none of
    # the hand-off.
    suppress_msg 1212
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_BLOCK)
    read_sdc $::env(HANDOFF_SDC)
    set clocks [llength [all_clocks]]
    if {!$clocks} {
        error "$::env(HANDOFF_SDC) defines no clock"
    }
    puts "read: constraints $::env(HANDOFF_SDC) on $::env(HANDOFF_BLOCK), $clocks clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
}
