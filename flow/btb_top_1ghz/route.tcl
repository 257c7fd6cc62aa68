source flow/btb_top_1ghz/corners.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# STRAP ENDS AT THE WAYS
# Core M6 straps stop 64 nm short of the west edges of u_way2 and u_way3,
# under the 72 nm that M6 needs from a wire wider than 33 nm to the ways'
# obstruction. Each such end is cut back to one track pitch from the edge.
set units [$block getDbUnitsPerMicron]
set keep [expr {round(0.072 * $units)}]
set cut_back [expr {round(0.128 * $units)}]
set cut 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
                continue
            }
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ne "btb_way"} {
                    continue
                }
                set way [$inst getBBox]
                if {[$wire yMax] <= [$way yMin] || [$wire yMin] >= [$way yMax]} {
                    continue
                }
                set gap [expr {[$way xMin] - [$wire xMax]}]
                if {$gap > 0 && $gap < $keep} {
                    odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] [$wire yMin] \
                        [expr {[$way xMin] - $cut_back}] [$wire yMax] [$wire getWireShapeType]
                    odb::dbSBox_destroy $wire
                    incr cut
                    break
                }
            }
        }
    }
}
puts "route: $cut M6 strap ends cut back from the ways"

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7, as planned at the floorplan.
# The ways block M1 to M6, so only M7 crosses them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_global

# REPAIR ON GLOBAL ROUTES
# The touched nets are routed again at the end of the session.
set hold_margin 20
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
# The setup guard keeps hold buffers off paths with less setup slack than
# this, so that the delay goes where setup has room (runs/011). At the top
# the crossings from axi_clk need hold padding on paths of little setup slack,
# and a guard of 40 ps left them short of hold.
set setup_guard 10
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard

# HOLD BUFFER TRIM
# The crossings from axi_clk carry 96.3 ps of hold uncertainty, and the
# repairs of the clock-tree and this stage leave hold buffers on them that
# later changes made needless: on the late paths from u_csr into clk, every
# hold path kept over 100 ps of slack at FF. Each round removes the first
# hold buffer of each path with under 60 ps of setup slack on global routes
# (the extracted wires take up to 30 ps more) whose hold slack
# keeps the margin with 15 ps to spare, and skips the other hold buffers on
# that path. Hold repair then runs again for any end that the trim took
# below its margin.
set trim_setup 60.0
set trim_room 15.0
set trimmed 0
for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -global_routing
    set batch {}
    set seen {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $trim_setup -group_path_count 5000 -endpoint_path_count 1] {
        set found ""
        set on_path {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            if {![string match hold* $name]} {
                continue
            }
            lappend on_path $name
            if {$found eq "" && $name ni $seen && [get_property $pin slack_min] >= $hold_margin + $trim_room} {
                set found $name
            }
        }
        if {$found ne ""} {
            lappend batch $found
        }
        lappend seen {*}$on_path
    }
    if {![llength $batch]} {
        break
    }
    remove_buffers {*}$batch
    incr trimmed [llength $batch]
}
puts "route: $trimmed hold buffers trimmed from late paths in $round rounds"
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard
detailed_placement
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/5_2_congestion.rpt
estimate_parasitics -global_routing
save_stage 5_2_global
report_corners 5_2_global

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing.
set antennas [check_antennas -report_file $reports/5_2_antennas.txt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    repair_antennas
    set antennas [check_antennas -report_file $reports/5_2_antennas_repaired.txt]
    puts "route: $antennas antenna violations after repair"
}

# DETAILED ROUTE
# The tool hook runs the router's own checker afresh and traces the metal
# for opens, after the route and again after fill.
detailed_route -output_drc $reports/5_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set route_check $reports/5_3_route_check.rpt
hook route_checks

# FILL
# Fillers and decaps in both flavours close every row, and the checks run
# again, because decaps can come too close to the wires.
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
