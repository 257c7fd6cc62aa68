source flow/$::env(DESIGN)/setup.tcl
read_db $results/$::env(STAGE).odb
source flow/common/checks.tcl
