set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
file mkdir $out
if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}

# Paths give their slack in seconds, the reports in ps. An unconstrained
# port reports no slack or an infinite one.
proc ps {value {scale 1e12}} {
    if {![string is double -strict $value] || abs($value * $scale) > 1e6} {
        return none
    }
    format %.3f [expr {$scale * $value}]
}

# LIBRARIES
# One corner a session, as sign-off times it. At the top the ways take
# their own view of the same corner. The place-and-route tool reads the
# routed database, the plain timer the hand-off netlist.
set corner_libs [dict create slow KIT_SLOW_LIBS typical KIT_TYPICAL_LIBS fast KIT_FAST_LIBS]
if {[info exists ::env(HANDOFF_NETLIST)]} {
    foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $level
} else {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(HANDOFF_SOURCE)
    source $::env(KIT)/setRC.tcl
}

# Sign-off's timer leaves the synchronizers' clear arcs untraced. The flat
# timing and the top's own flow trace them, and so does a session that is
# compared with the flat timing.
if {$::env(HANDOFF_CLEAR_ARCS)} {
    set ::sta_preset_clear_arcs_enabled 1
}

# CONSTRAINTS
# The committed constraints as sign-off reads them, with the full port
# electricals and no flow variable, on the routed tree and its parasitics.
# As in sign-off the parasitics come first, so that the helper picks its
# register on them. They are read again after the port loads.
# HANDOFF_SPEF names other parasitics than the routed database's own, such
# as the sign-off extraction that the flat timing reads.
set spef [file rootname $::env(HANDOFF_SOURCE)].spef
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
    set spef $::env(HANDOFF_SPEF)
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# REFERENCE ARRIVALS
# Every variable that the constraints set from at_mean_arrival names a
# clock and the register whose clock pin the port budgets count from. Its
# early and late arrival at this corner are written out for the plain
# constraints.
set sdc_in [open $sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set arrivals [open $out/arrivals.tsv w]
foreach {match name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $sdc_text] {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$name: at_mean_arrival $clock gave no reference pin ($words), so the tree is not seen"
    }
    set pin [lindex $words $at+1]
    set pin_name [get_full_name $pin]
    sta::redirect_string_begin
    report_arrival $pin -digits 3
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "$name: no rising arrival of $clock at $pin_name in: $text"
    }
    puts $arrivals [join [list $name $clock $pin_name $early $late] \t]
}
close $arrivals

# PORT SLACKS
set ports [open $out/ports.tsv w]
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }] ] {
    set object [get_ports $port]
    puts $ports [join [list $port input [ps [get_property $object slack_max] 1] [ps [get_property $object slack_min] 1]] \t]
}
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }] ] {
    set object [get_ports $port]
    puts $ports [join [list $port output [ps [get_property $object slack_max] 1] [ps [get_property $object slack_min] 1]] \t]
}
close $ports

# WORST SLACK BY LEVEL
# As the flat timing counts them: each endpoint by its level, and the paths
# through a way's pins by the levels they start and end in. A pin of a way
# instance belongs to that way.
set ways [lmap inst [get_cells -filter "ref_name == btb_way"] { get_full_name $inst }]

proc level_of {pin} {
    set name [get_full_name $pin]
    set head [lindex [split $name /] 0]
    expr {[string first / $name] > 0 && $head in $::ways ? $head : "top"}
}

proc worst_by_endpoint {side args} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
        set slack [$end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 0] <= $slack} continue
        dict set found $endpoint [list $slack [level_of [get_property $end startpoint]] [level_of [get_property $end endpoint]]]
    }
    return $found
}

proc tally {worst key rows check} {
    set table {}
    dict for {endpoint entry} $worst {
        lassign $entry slack start end
        set name [subst $key]
        set wns [expr {[dict exists $table $name] ? min([lindex [dict get $table $name] 0], $slack) : $slack}]
        set count [expr {[dict exists $table $name] ? [lindex [dict get $table $name] 1] + 1 : 1}]
        dict set table $name [list $wns $count]
    }
    dict for {name entry} $table {
        lassign $entry wns count
        puts $rows [join [list $check $name [ps $wns] $count] \t]
    }
}

set rows [open $out/levels.tsv w]
foreach side {max min} check {setup hold} {
    puts $rows [join [list $check all [ps [sta::worst_slack -$side] 1] -] \t]
    tally [worst_by_endpoint $side] {$end} $rows $check
    if {[llength $ways]} {
        set boundary [get_pins [lmap way $ways { string cat $way /* }]]
        tally [worst_by_endpoint $side -through $boundary] {$start > $end} $rows $check
    }
}
close $rows

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
puts [format "session: %s %s %s from %s on %s: setup wns %s ps, hold wns %s ps" $level $mode $corner $sdc $spef \
    [ps [sta::worst_slack -max] 1] [ps [sta::worst_slack -min] 1]]
