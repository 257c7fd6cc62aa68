source flow/btb_way_1ghz/corners.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals on M2 to M6 and clocks on M4 to M6, as planned at the floorplan.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_global

# REPAIR ON GLOBAL ROUTES
# The global routes give the parasitics, and the touched nets are routed
# again at the end of the session.
set hold_margin 15
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
# The setup guard keeps hold buffers off paths with less setup slack than
# this, so that the delay goes where setup has room (runs/011).
set setup_guard 40
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_congestion.rpt
estimate_parasitics -global_routing
save_stage 5_2_global
report_corners 5_2_global

# ANTENNAS
# The technology LEF of the kit carries no antenna rules, so the check is
# expected to count nothing and no diode goes in.
set antennas [check_antennas -report_file $reports/5_2_antennas.txt]
puts "route: $antennas antenna violations on the global routes"

# DETAILED ROUTE
# The tool hook runs the router's own checker afresh and traces the metal
# for opens, after the route and again after fill.
detailed_route -output_drc $reports/5_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set route_check $reports/5_3_route_check.rpt
hook route_checks

# FILL
# Fillers and decaps close every row, in both flavours, because a gap next to
# an LVT cell takes an LVT filler. The checks then run again, since decaps can
# come too close to the wires.
filler_placement {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L}
global_connect
set route_check $reports/5_route_drc.rpt
hook route_checks

save_stage 5_route
write_verilog $results/5_route.v

# EXTRACTED TIMING
# The database is saved before the extraction, which drops the router's
# patches from it. The same rules serve both corners.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef -corner slow $results/5_route.spef
read_spef -corner fast $results/5_route.spef
report_stage 5_route
report_corners 5_route
report_clock_skew -digits 1 > $reports/5_route_skew.txt
