source flow/btb_top_1ghz/setup.tcl

read_db $results/2_floorplan.odb
read_sdc $::env(SDC)
scan_enable_setup_free
set_wire_values

# FIRST PLACEMENT
# A quick wirelength-driven pass gives the flops the places by which the
# scan chains are cut and ordered.
set density 0.60
hook global_place
global_placement -density $density
stitch_top_chains
save_stage 3_1_scan

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density
estimate_parasitics -placement
save_stage 3_2_global
report_stage 3_2_global

# ELECTRICAL REPAIR
# Every port gets a buffer of its own, then slew, capacitance and fanout,
# which also builds the scan enable tree.
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
save_stage 3_3_repair_design
report_stage 3_3_repair_design

# TIMING REPAIR
# Setup only, against the slow corner with derates and uncertainty. Hold
# waits for the clock tree.
hook repair_timing
repair_timing -setup -repair_tns 100

# SPARE CELLS
# Release 2.1 only. The spare flops hang on clk, so the clock tree takes
# them as sinks.
if {[info exists ::env(SPARE_CELLS)] && [string is true -strict $::env(SPARE_CELLS)]} {
    source flow/common/spares.tcl
    insert_spare_clusters clk
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place
write_verilog $results/3_place.v
report_stage 3_place
hook place_report
