# CORNER
# Each session writes the view of one corner. With several corners loaded,
# every view would get the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set corner_libs [dict create slow KIT_SLOW_LIBS typical KIT_TYPICAL_LIBS fast KIT_FAST_LIBS]
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

read_db $::env(VIEW_SOURCE)

# CONSTRAINTS
# The driving cell of the ports is left out, because the model would count
# the clock port's driver into every arc. Scan enable stays free, so that the
# shift arcs of scan in and scan out are in the view too.
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $views/btb_way_$corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_out
set flow_scan_free 1

# A routed source brings its tree and its extracted parasitics. The port
# budgets then count from the tree's mean arrival, as in the layout's own
# timing.
set spef [file rootname $::env(VIEW_SOURCE)].spef

# VIEW_SPEF names the sign-off extraction to read instead, with CORNER for
# the corner's tag (SS, TT or FF). The flow's own extraction has about 8%
# more wire capacitance, which makes the clock-to-output arcs up to 10 ps
# late against the flat timing.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set spef [string map [list CORNER [dict get {slow SS typical TT fast FF} $corner]] $::env(VIEW_SPEF)]
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
}
if {[file exists $spef]} {
    set ::clock_tree_built 1
}
read_sdc $view_sdc
source $::env(KIT)/setRC.tcl
if {[file exists $spef]} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name btb_way_$corner -cell_name btb_way $views/btb_way_$corner.lib

# VIEW_GUARD_PS moves the setup checks later and the early clock-to-output
# arcs earlier by that many ps. The view holds the clock net as one load on
# clk, which the top's leaf buffer drives a few ps slower than the RC network
# it is, so the extracted arcs are a little optimistic for setup into the way
# and hold out of it. The timing model writer has no margin of its own.
if {[info exists ::env(VIEW_GUARD_PS)] && $::env(VIEW_GUARD_PS) ne ""} {
    puts [exec python3 scripts/handoff_view_guard.py --guard $::env(VIEW_GUARD_PS) $views/btb_way_$corner.lib]
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/btb_way.lef.full

    # The blockage comes out a little larger than the outline and on the Vt
    # layers too. It is cut back to the outline on M1 to M6, so that the top
    # can reach the south pins from just outside the edge.
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "0 0 %.3f %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
    set lef_in [open $views/btb_way.lef.full]
    set lef_out [open $views/btb_way.lef w]
    set in_obstruction 0
    foreach line [split [string trimright [read $lef_in]] \n] {
        if {[string trim $line] eq "OBS"} {
            set in_obstruction 1
            puts $lef_out $line
            foreach layer {M1 M2 M3 M4 M5 M6} {
                puts $lef_out "    LAYER $layer ;"
                puts $lef_out "     RECT  $outline ;"
            }
            continue
        }
        if {$in_obstruction} {
            if {[string trim $line] ne "END"} {
                continue
            }
            set in_obstruction 0
        }
        puts $lef_out $line
    }
    close $lef_in
    close $lef_out
    file delete $views/btb_way.lef.full
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $views/btb_way_${corner}_paths.txt
