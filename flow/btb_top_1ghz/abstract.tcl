# CORNER
# Each session writes the view of one corner and loads the ways' view of the
# same corner. With several corners loaded, every view would get the slow
# corner's clock-to-output.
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
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS) $::env(WAY_VIEWS)/btb_way_$corner.lib] {
    read_liberty $lib
}

read_db $::env(VIEW_SOURCE)

# CONSTRAINTS
# The driving cell of the ports is left out, because the model would count
# the clock ports' driver into every arc. Scan enable stays free, so that
# the shift arcs of scan in and scan out are in the view too.
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $views/btb_top_$corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_out
set flow_scan_free 1

# The top's views come from the routed database alone, with its tree and
# its extracted parasitics, so the port budgets count from the tree's mean
# arrival as in the layout's own timing. VIEW_SPEF names sign-off's
# extraction instead, as in the ways' views.
set spef [file rootname $::env(VIEW_SOURCE)].spef
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set spef [string map [list CORNER [dict get {slow SS typical TT fast FF} $corner]] $::env(VIEW_SPEF)]
}
if {![file exists $spef]} {
    error "no parasitics $spef beside $::env(VIEW_SOURCE)"
}
set ::clock_tree_built 1
read_sdc $view_sdc
source $::env(KIT)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $spef

# TIMING VIEW
# Unlike the layout's own sessions, this one leaves the synchronizers' clear
# arcs untraced, as sign-off does, so the view has no arc from a reset pin
# to the ready outputs.
write_timing_model -library_name btb_top_$corner -cell_name btb_top $views/btb_top_$corner.lib

# The same guard as the ways' views, for the same lumped clock pin.
if {[info exists ::env(VIEW_GUARD_PS)] && $::env(VIEW_GUARD_PS) ne ""} {
    puts [exec python3 scripts/handoff_view_guard.py --guard $::env(VIEW_GUARD_PS) $views/btb_top_$corner.lib]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $views/btb_top_${corner}_paths.txt

# supply straps of one net and layer, in um
proc strap_rects {block units net layer} {
    set rects {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                continue
            }
            lappend rects [format "%.3f %.3f %.3f %.3f" [expr {double([$wire xMin]) / $units}] [expr {double([$wire yMin]) / $units}] \
                [expr {double([$wire xMax]) / $units}] [expr {double([$wire yMax]) / $units}]]
        }
    }
    lsort -real -index 0 [lsort -real -index 1 [lsort -unique $rects]]
}

# ABSTRACT
# The generated abstract keeps the outline and the signal pins. Its supply
# pins are only the stubs where the straps meet the edge, and its blockage
# covers every layer, the Vt layers too. Both are written afresh: the M8 and
# M9 straps become the supply pins, and M1 to M7, the routing layers, are
# blocked over the whole outline. M8 and M9 stay open between the straps.
if {$corner eq "slow"} {
    write_abstract_lef $views/btb_top.lef.full

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
        [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

    set lef_in [open $views/btb_top.lef.full]
    set lines [split [string trimright [read $lef_in]] \n]
    close $lef_in
    set lef_out [open $views/btb_top.lef w]
    set skip ""
    foreach line $lines {
        set words [string trim $line]
        if {$skip ne ""} {
            if {$words eq $skip} {
                set skip ""
            }
            continue
        }
        if {$words in {"PIN VDD" "PIN VSS"}} {
            set skip "END [lindex $words 1]"
            continue
        }
        if {$words eq "OBS"} {
            foreach net {VDD VSS} use {POWER GROUND} {
                puts $lef_out "  PIN $net"
                puts $lef_out "    DIRECTION INOUT ;"
                puts $lef_out "    USE $use ;"
                puts $lef_out "    PORT"
                foreach layer {M8 M9} {
                    set rects [strap_rects $block $units $net $layer]
                    if {![llength $rects]} {
                        error "no $layer straps of $net"
                    }
                    puts $lef_out "      LAYER $layer ;"
                    foreach rect $rects {
                        puts $lef_out "        RECT  $rect ;"
                    }
                    puts "abstract: $net [llength $rects] straps on $layer"
                }
                puts $lef_out "    END"
                puts $lef_out "  END $net"
            }
            puts $lef_out "  OBS"
            foreach layer {M1 M2 M3 M4 M5 M6 M7} {
                puts $lef_out "    LAYER $layer ;"
                puts $lef_out "     RECT  $outline ;"
            }
            puts $lef_out "  END"
            set skip END
            continue
        }
        puts $lef_out $line
    }
    close $lef_out
    file delete $views/btb_top.lef.full
}
