source flow/btb_top_1ghz/corners.tcl

read_db $results/5_route.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $results/5_route.spef
read_spef -corner fast $results/5_route.spef
set block [ord::get_db_block]
set db [ord::get_db]
report_corners 6_1_routed

# LATE PATHS ON THE EXTRACTED WIRES
# Cells of the paths that still miss setup go to LVT. The two flavours share
# outline and pins, so no wire changes.
repair_timing -setup -sequence vt_swap -setup_margin 5

# The port buffers are held from the clock tree on, so repair leaves them
# as they are, and those on paths that still miss take their LVT twin.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![$inst isDoNotTouch] || ![string match BUF*_ASAP7_75t_R $name]} {
            continue
        }
        set lvt [$db findMaster [string range $name 0 end-1]L]
        set slack [get_property [get_pins [$inst getName]/Y] slack_max]
        if {$lvt ne "NULL" && $slack < 0} {
            $inst setDoNotTouch 0
            $inst swapMaster $lvt
            $inst setDoNotTouch 1
            puts [format "vt: port buffer %s of %s to LVT at %.1f ps" [$inst getName] [$bterm getName] $slack]
        }
    }
}
report_corners 6_0_vt_swap

# VT RECOVERY
# LVT cells whose outputs keep enough setup slack go back to RVT, in batches
# from the most slack down. The two flavours share outline and pins, so
# swapMaster keeps every wire. Within a batch the cells that now stand on
# late paths go back to LVT first, and a batch that still leaves the slow
# corner under the floor is taken back whole and ends the recovery.
proc output_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

proc lvt_candidates {least} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $name] || [[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} {
            continue
        }
        set rvt [$::db findMaster [string range $name 0 end-1]R]
        if {$rvt ne "NULL" && [output_slack $inst] >= $least} {
            lappend found [list $inst $rvt [$inst getMaster]]
        }
    }
    return $found
}

proc slow_setup {} {
    expr {1e12 * [sta::worst_slack_scene [sta::find_corner slow] max]}
}

# With setup under 20 ps after routing, a floor at that slack took back the
# first batch whole for a fraction of a picosecond, and no cell went back to
# RVT. The floor gives 2 ps of it.
set setup_floor [expr {min(20.0, [slow_setup] - 2.0)}]
set swapped 0
foreach least {200 150 100 75 50 40} {
    set batch [lvt_candidates $least]
    foreach entry $batch {
        lassign $entry inst rvt lvt
        $inst swapMaster $rvt
    }
    set kept $batch
    for {set round 0} {$round < 8 && [slow_setup] < $setup_floor} {incr round} {
        set late [expr {$setup_floor + 10.0 * ($round + 1)}]
        set still {}
        foreach entry $kept {
            lassign $entry inst rvt lvt
            if {[output_slack $inst] < $late} {
                $inst swapMaster $lvt
            } else {
                lappend still $entry
            }
        }
        set kept $still
    }
    if {[slow_setup] < $setup_floor} {
        foreach entry $kept {
            lassign $entry inst rvt lvt
            $inst swapMaster $lvt
        }
        set kept {}
    }
    puts [format "vt: %d of %d cells with %d ps or more go to RVT, slow setup then %.1f ps" \
        [llength $kept] [llength $batch] $least [slow_setup]]
    incr swapped [llength $kept]
}
puts "vt: $swapped cells moved from LVT to RVT"
report_corners 6_final
report_clock_skew -digits 1 > $reports/6_final_skew.txt
foreach clock {clk axi_clk} {
    foreach corner {slow fast} {
        puts [format "final: %s mean register latency %.1f ps at the %s corner" $clock [mean_clock_arrival $clock $corner] $corner]
    }
}

# FINAL VIEWS
# Written from the routed database, which no extraction has touched.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/final.v
report_stage 6_final

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/final.spef
