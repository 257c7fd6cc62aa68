# Both grades run this stage, each with the corners of its own folder.
source $::env(LEVEL_FLOW)/corners.tcl

read_db $results/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $results/5_route.spef
read_spef -corner fast $results/5_route.spef
set block [ord::get_db_block]
set db [ord::get_db]
report_corners 6_1_routed

# VT RECOVERY
# LVT cells whose output keeps enough setup slack go back to RVT, in batches
# from the most slack down. RVT and LVT masters share their outline and pins,
# so swapMaster keeps every wire. Setup at the slow corner keeps a floor of
# 30 ps, a margin for the top's flat timing.
set setup_floor [expr {min(30.0, 1e12 * [sta::worst_slack_scene [sta::find_corner slow] max])}]
proc output_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}
proc slow_setup {} {
    expr {1e12 * [sta::worst_slack_scene [sta::find_corner slow] max]}
}
proc lvt_candidates {least} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $name] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set rvt [$::db findMaster [string range $name 0 end-1]R]
        if {$rvt ne "NULL" && [output_slack $inst] >= $least} {
            lappend found [list $inst $rvt [$inst getMaster]]
        }
    }
    return $found
}

# Where a batch takes setup under the floor, the cells that now stand on late
# paths go back to LVT first, and the whole batch if that is not enough.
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

# FINAL VIEWS
# Written from the routed database, which no extraction has touched.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/final.v
report_stage 6_final

# Parasitics of the final layout, for the partition's timing views.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/final.spef
