# Session set-up of the stages after placement, with both corners loaded.
set design btb_way
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports
set kit $::env(KIT)
set_thread_count $::env(THREADS)

source flow/common/stage.tcl

# LIBRARIES
# The SRAM has a typical view only, so the same file serves both corners.
define_corners slow fast
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

# CELL CHOICE
# As at placement: RVT flops and clock cells, no new scan flops.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_dont_use {DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L CKINV*_ASAP7_75t_L}

# Scan enable stays free, so that the shift paths get hold repair too.
set flow_scan_free 1

# scan_en is held low in the functional mode and times at 10 ns in shift, so
# its setup at 1.0 ns, into the clock gates' test enables among others, is
# not a path of either mode and is left out of the flow's timing. Its hold
# stays, for shift.
proc read_constraints {} {
    read_sdc $::env(SDC)
    set_false_path -setup -from [get_ports scan_en]
    source $::kit/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Setup and hold at both corners, worst paths first.
proc report_corners {name} {
    set out [open $::reports/${name}_corners.txt w]
    foreach corner {slow fast} {
        set scene [sta::find_corner $corner]
        foreach side {max min} check {setup hold} {
            puts $out [format "%-5s %-5s wns %7.1f ps  tns %9.1f ps" $corner $check \
                [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
        }
    }
    close $out
    puts [exec cat $::reports/${name}_corners.txt]
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $::reports/${name}_${corner}_setup.txt
        report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $::reports/${name}_${corner}_hold.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${name}_electrical.txt
}
