# Times a saved stage again: STAGE names its database in the results folder.
source flow/btb_top_1ghz/setup.tcl

read_db $results/$::env(STAGE).odb
read_sdc $::env(SDC)
scan_enable_setup_free
set_wire_values
estimate_parasitics -placement
report_stage $::env(STAGE)
