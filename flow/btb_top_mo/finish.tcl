# FINAL DATABASE OF THE CHANGE
# Release 2.1's cells and wiring with the change's connections, trimmed
# landings and spliced wiring, read back from the patched DEF.
foreach lef $::env(MO_LEFS) {
    read_lef $lef
}
read_def $::env(MO_DIR)/4_splice.def
set block [ord::get_db_block]

# Every net of the change is connected in one piece by its routing, so the
# router's own checker runs on the final wiring.
check_antennas -report_file $::env(MO_DIR)/reports/antennas.txt

write_db $::env(MO_DIR)/final.odb
write_def $::env(MO_DIR)/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(MO_DIR)/final.v

source $::env(KIT)/setRC.tcl
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $::env(MO_DIR)/final.spef
