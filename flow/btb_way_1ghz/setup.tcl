set design btb_way
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/btb_way/scan.tcl

# Place and route leaves scan enable free, so shift paths get hold repair.
set flow_scan_free 1

# scan_en is held low in the functional mode and times at 10 ns in shift, so
# its setup at 1.0 ns, into the clock gates' test enables among others, is
# not a path of either mode and is left out of the flow's timing. Its hold
# stays, for shift.
proc scan_enable_setup_free {} {
    set_false_path -setup -from [get_ports scan_en]
}
