set design btb_top
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/btb_top/scan.tcl

# Place and route leaves scan enable free, so shift paths get hold repair.
set flow_scan_free 1

# Wire values of the kit, and the extraction rules' resistance for M8 and
# M9, which the kit leaves at zero and so stops power analysis.
proc set_wire_values {} {
    source $::kit/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# scan_en is held low in the functional mode and times at 10 ns in shift, so
# its setup at 1.0 ns is not a path of either mode and is left out of the
# flow's timing. Its hold stays, for shift.
proc scan_enable_setup_free {} {
    set_false_path -setup -from [get_ports scan_en]
}
