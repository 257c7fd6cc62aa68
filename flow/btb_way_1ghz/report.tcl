# Times a saved stage again: STAGE names its database in the results folder.
source flow/btb_way_1ghz/setup.tcl

read_db $results/$::env(STAGE).odb
read_sdc $::env(SDC)
scan_enable_setup_free
source $kit/setRC.tcl
estimate_parasitics -placement
report_stage $::env(STAGE)
