# Times a saved stage again: STAGE names its database in the results folder.
source flow/btb_top/setup.tcl

read_db $results/$::env(STAGE).odb
read_sdc $::env(SDC)
set_wire_values
estimate_parasitics -placement
report_stage $::env(STAGE)
