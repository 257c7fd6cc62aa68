# INPUT HOLD ECO
# A scripted ECO on the routed top, run after the scan input hold ECO when
# TOP_INPUT_HOLD_MARGIN is set (release 2.4). It reads that ECO's database
# as 6_3_scan.odb and writes the final views again.
#
# The top alone counts the fetch and update budgets from the register
# nearest the mean clock arrival of its own registers, and flat timing from
# the one nearest the mean of all registers, which lies in a way. On release
# 2.4's first layout the two stood about 35 ps apart at FF, so the update
# inputs that hold repair had left at 18 to 35 ps in the top missed hold by
# up to 16.8 ps in flat timing (runs/019_release_2_4.rst). Here every end
# of a fetch or update input whose hold slack at FF, with the inputs' least
# delay TOP_INPUT_HOLD_MARGIN ps earlier, stays under the flow's 20 ps
# margin takes RVT buffers ahead of its pin, one for each 10 ps short, as
# far as its setup slack at SS keeps 20 ps at 25 ps a buffer.
source flow/btb_top_1ghz/corners.tcl

read_db $results/6_3_scan.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $results/6_3_scan.spef
read_spef -corner fast $results/6_3_scan.spef
set block [ord::get_db_block]

set margin $::env(TOP_INPUT_HOLD_MARGIN)
set hold_margin 20
set setup_margin 20
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_step 10.0
set buffer_setup 25.0
set inputs [get_ports {fetch_valid fetch_addr[*] fetch_redirect fetch_redirect_*}]
set inputs [concat $inputs [get_ports upd_* -filter "direction == input"]]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] $inputs

# Ends under the margin, with the buffers that each takes.
set short {}
set capped 0
foreach path [find_timing_paths -from $inputs -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set count [expr {int(ceil(($hold_margin - $slack) / $buffer_step))}]
    # The pin's own slack, since the worst path that find_timing_paths
    # returns is that of the first path group, the reset's.
    set setup [get_property $pin slack_max]
    set room [expr {int(floor(($setup - $setup_margin) / $buffer_setup))}]
    if {$room < $count} {
        set count [expr {max($room, 0)}]
        incr capped
    }
    lappend short [list [get_full_name [get_property $path startpoint]] [get_full_name $pin] $slack $setup $count]
}
puts "eco: [llength $short] input ends under $hold_margin ps of hold at FF with the inputs $margin ps earlier, $capped held back by setup"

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
    lassign $entry port pin slack setup count
    for {set i 0} {$i < $count} {incr i} {
        lappend touched [[$block findITerm $pin] getNet]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -buffer_name eco_input_hold -net_name eco_input_hold
        incr added
    }
    puts [format "eco: %s to %s at %.1f ps, setup %.1f ps, takes %d buffers" $port $pin $slack $setup $count]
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
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/6_3_eco_congestion.rpt
detailed_route -output_drc $reports/6_3_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L}
global_connect
set route_check $reports/6_3_eco_route_check.rpt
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
set_input_delay {*}[at_mean_arrival clk] -min 0 $inputs
foreach path [find_timing_paths -from $inputs -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1] {
    puts [format "eco: %s to %s hold at FF %.1f ps" [get_full_name [get_property $path startpoint]] \
              [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
report_stage 6_final
report_corners 6_final
