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
