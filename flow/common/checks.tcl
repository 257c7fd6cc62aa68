# Gate checks after placement. Each failure is counted and the session ends
# with an error when any is found.

set failures 0

proc check_failed {message} {
    global failures
    puts "CHECK FAIL $message"
    incr failures
}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC must find something. The queries are wrapped
# while the SDC is read, so an empty one is reported with its pattern.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sdc_QUERY {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            check_failed "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename sdc_$query $query
}
source $kit/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS AND CLOCKS
# The reset pins are asynchronous and bounded by maximum delays, so ports
# without an input delay are left to the sign-off constraint checks.
set report $reports/checks_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set lines [lsearch -all -inline -not -regexp [split [read [open $report]] "\n"] {^\s*$}]
if {[llength $lines] > 0} {
    check_failed "check_setup found gaps (see $report): [lindex $lines 0]"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        check_failed "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_failed "macro [$inst getName] lies outside the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        check_failed "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            check_failed "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[catch {check_placement -verbose -report_file_name $reports/checks_placement.txt} message]} {
    check_failed "illegal placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            check_failed "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            check_failed "supply net [$net getName]: $message"
        }
    }
}

if {$failures} {
    error "$failures placement gate checks failed"
}
puts "CHECKS PASS"
