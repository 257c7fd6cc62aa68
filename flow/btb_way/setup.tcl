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
