source flow/btb_way_1ghz/setup.tcl

read_db $results/2_floorplan.odb
read_sdc $::env(SDC)
scan_enable_setup_free
source $kit/setRC.tcl

# FIRST PLACEMENT
# A first, wirelength-driven pass gives the flops the places by which the
# scan chains are cut and ordered. The channel is under 40% full, and at a
# density of 0.70 the logic with its hold buffers reached 80 to 94% in 5 um
# bins, where the global router ran over next to the M5 straps. At 0.55 the
# repaired netlist still left single gcell edges over after global routing.
set density 0.50
global_placement -density $density
stitch_scan_chains $scan_chain_count $scan_in_format $scan_out_format
save_stage 3_1_scan

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density
estimate_parasitics -placement
save_stage 3_2_global
report_stage 3_2_global

# ELECTRICAL REPAIR
# Every port gets a buffer of its own, then slew, capacitance and fanout.
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
report_stage 3_3_repair_design

# TIMING REPAIR
# Setup only, against the slow corner with derates and uncertainty. Hold
# waits for the clock tree.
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
