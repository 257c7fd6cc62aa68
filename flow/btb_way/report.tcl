# Times a saved stage again: STAGE names its database in the results folder.
source flow/btb_way/setup.tcl

read_db $results/$::env(STAGE).odb
read_sdc $::env(SDC)
source $kit/setRC.tcl
estimate_parasitics -placement
report_stage $::env(STAGE)
