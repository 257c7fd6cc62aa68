# SCAN INPUT HOLD ECO
# A scripted ECO on the routed top, run after the final stage when
# TOP_SCAN_HOLD_MARGIN is set (release 2.1). It reads the final stage's
# database as 6_1_finish.odb and writes the final views again.
#
# The top alone counts its port budgets from the mean clock arrival of its
# own registers, the flat timing from that of all registers, the ways'
# included, which is the earlier of the two. The paths from scan_in[0] to
# scan_in[7] run from the port through its buffer and a hold buffer straight
# to a chain's first register, so hold repair leaves them at its own margin,
# and on release 2.1's first layout the one from scan_in[7] missed hold at FF
# by 0.4 ps in the flat timing (run 35, runs/016_release_2_1.rst). Moving
# their budgets earlier for the clock-tree and route stages changed those
# stages' whole outcome and left the top 16.5 to 20.1 ps short of setup in
# the flow's figures (run 36 and a trial). Here each such path whose hold
# slack at FF, with the port's least input delay TOP_SCAN_HOLD_MARGIN ps
# earlier, stays under the flow's 20 ps margin takes RVT buffers ahead of its
# register's scan input, one for each 10 ps short. Fillers and decaps leave
# the rows and come back, the new buffers alone are placed, and only the
# nets of those paths are routed again. The functional inputs keep their own
# slack, which the flat timing checks.
source flow/btb_top_1ghz/corners.tcl

read_db $results/6_1_finish.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $results/6_1_finish.spef
read_spef -corner fast $results/6_1_finish.spef
set block [ord::get_db_block]

set margin $::env(TOP_SCAN_HOLD_MARGIN)
set hold_margin 20
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_step 10.0
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] $scan_inputs

# Ends under the margin, with the buffers that each takes.
set short {}
foreach port $scan_inputs {
    foreach path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        set count [expr {int(ceil(($hold_margin - $slack) / $buffer_step))}]
        lappend short [list [get_full_name $port] [get_full_name $pin] $slack $count]
    }
}
puts "eco: [llength $short] scan input paths under $hold_margin ps of hold at FF with the inputs $margin ps earlier"

# The fillers and decaps leave the rows, to come back once the new buffers
# stand, and every other placed cell is held while those are legalised.
set fill 0
foreach inst [$block getInsts] {
    if {[string match {DECAP*} [[$inst getMaster] getName]] || [[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "eco: $fill fillers and decaps taken out"
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set added 0
set touched {}
foreach entry $short {
    lassign $entry port pin slack count
    for {set i 0} {$i < $count} {incr i} {
        lappend touched [[$block findITerm $pin] getNet]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -buffer_name eco_scan_hold -net_name eco_scan_hold
        incr added
    }
    puts [format "eco: %s to %s at %.1f ps takes %d buffers" $port $pin $slack $count]
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/6_2_eco_congestion.rpt
detailed_route -output_drc $reports/6_2_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L}
global_connect
set route_check $reports/6_2_eco_route_check.rpt
hook route_checks
puts "eco: $added buffers added on [llength [lsort -unique $touched]] nets"

# FINAL VIEWS
# Written from the routed database, which no extraction has touched.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $results/final.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef

# The reports take the inputs' budgets as sign-off reads them.
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
foreach port $scan_inputs {
    foreach path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1] {
        puts [format "eco: %s to %s hold at FF %.1f ps" [get_full_name $port] [get_full_name [get_property $path endpoint]] \
                  [get_property $path slack]]
    }
}
report_stage 6_final
report_corners 6_final
report_clock_skew -digits 1 > $reports/6_final_skew.txt
