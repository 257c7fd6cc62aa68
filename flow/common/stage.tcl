# Stage helpers shared by every level.

# Source a tool hook of this name, where the tool setup names a hook folder.
proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# Cell and macro area over the core, as the floorplan counts it.
proc cell_utilization {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    list $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

proc report_stage {name {paths 20}} {
    set summary $::reports/${name}_summary.txt
    lassign [cell_utilization] cells macros core utilization
    set out [open $summary w]
    puts $out "stage $name"
    puts $out [format "wns %.1f ps" [sta::worst_slack -max]]
    puts $out [format "tns %.1f ps" [sta::total_negative_slack -max]]
    puts $out [format "utilization %.1f %% (standard cells %.1f um2 in core %.1f um2 with macros %.1f um2)" \
        $utilization $cells $core $macros]
    close $out
    report_checks -path_delay max -group_path_count $paths -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $::reports/${name}_paths.txt
    report_design_area > $::reports/${name}_area.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${name}_electrical.txt
    puts [exec cat $summary]
}
