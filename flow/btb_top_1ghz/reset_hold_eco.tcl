# RESET PIN HOLD ECO
# A scripted ECO on the routed top, run after the route stage in releases
# 2.3 and 2.4. It reads the stage's database as 5_3_route.odb and writes the stage's
# views again, ahead of the final stage.
#
# rst_n reaches upd_ready and fetch_ready through the core reset
# synchronizer's clear, under the pin's bound of 960 ps, and the same pin
# needs delay for removal at the synchronizer at FF. Hold repair at the
# clock-tree and route stages pads the pin for removal on the clocks of
# those stages, and the route stage's trim keeps any buffer whose end has
# under 35 ps of hold slack. On release 2.3's first layout the routed top
# kept six hold buffers on rst_n, one more than release 2.1's, with 34.2 ps
# of removal slack at FF, and the bound to upd_ready missed by 24.7 ps at
# SS. That miss also set the Vt recovery's floor, which then left 157 other
# ends up to 18 ps short. Here the hold buffers between the pin and its port buffer are taken
# out in turn, nearest the pin first, while some path from rst_n misses setup
# at SS. A buffer goes only where the hold slack of every path from rst_n at
# FF, less the buffer's own delay there, keeps the flow's 20 ps margin. Only
# the merged net is routed again.
source flow/btb_top_1ghz/corners.tcl

read_db $results/5_3_route.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $results/5_3_route.spef
read_spef -corner fast $results/5_3_route.spef
set block [ord::get_db_block]
set hold_margin 20

# Stage delays of a cell on a path, from the arrivals at its pins.
proc cell_delays {path} {
    set delays {}
    set last ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_full_name [get_cells -quiet -of_objects $pin]]
        if {$cell ne "" && [get_property $pin direction] eq "output" && $last ne ""} {
            dict set delays $cell [expr {$arrival - $last}]
        }
        if {[get_property $pin direction] eq "input"} {
            set last $arrival
        }
    }
    return $delays
}

# HOLD BUFFERS ON THE PIN
# The chain from the pin to its first load that is not a hold buffer.
set chain {}
set net [[$block findBTerm rst_n] getNet]
while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match hold* [[lindex $loads 0] getName]]} {
        break
    }
    set buffer [lindex $loads 0]
    lappend chain [$buffer getName]
    set net [[$buffer findITerm Y] getNet]
}
puts "eco: [llength $chain] hold buffers between rst_n and its port buffer: $chain"

# The worst path of every group from the pin: removal and recovery at the
# synchronizer are a group of their own.
proc worst_path {check corner} {
    return [lindex [find_timing_paths -from [get_ports rst_n] -path_delay $check -corner $corner -group_path_count 1 \
                        -sort_by_slack] 0]
}
set setup_path [worst_path max slow]
set hold_path [worst_path min fast]
set setup_slack [get_property $setup_path slack]
set hold_slack [get_property $hold_path slack]
set slow_delays [cell_delays $setup_path]
set fast_delays [cell_delays $hold_path]
puts [format "eco: rst_n setup at SS %.1f ps to %s, hold at FF %.1f ps to %s" $setup_slack \
          [get_full_name [get_property $setup_path endpoint]] $hold_slack [get_full_name [get_property $hold_path endpoint]]]

set removed {}
foreach name $chain {
    if {$setup_slack >= 0} {
        break
    }
    if {![dict exists $slow_delays $name] || ![dict exists $fast_delays $name]} {
        error "eco: $name is not on both worst paths from rst_n"
    }
    set fast [dict get $fast_delays $name]
    set slow [dict get $slow_delays $name]
    if {$hold_slack - $fast < $hold_margin} {
        puts [format "eco: %s stays, hold would fall to %.1f ps" $name [expr {$hold_slack - $fast}]]
        continue
    }
    lappend removed $name
    set setup_slack [expr {$setup_slack + $slow}]
    set hold_slack [expr {$hold_slack - $fast}]
    puts [format "eco: %s goes (%.1f ps at SS, %.1f ps at FF), estimated setup %.1f ps, hold %.1f ps" \
              $name $slow $fast $setup_slack $hold_slack]
}

# REMOVAL AND ROUTE
# The fillers and decaps leave the rows while the merged nets are routed, and
# come back at the end.
set fill 0
foreach inst [$block getInsts] {
    if {[string match {DECAP*} [[$inst getMaster] getName]] || [[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "eco: $fill fillers and decaps taken out"
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
if {[llength $removed]} {
    remove_buffers {*}$removed
}
set touched [[$block findBTerm rst_n] getNet]
set wire [$touched getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports/5_4_eco_congestion.rpt
detailed_route -output_drc $reports/5_4_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L}
global_connect
set route_check $reports/5_4_eco_route_check.rpt
hook route_checks
puts "eco: [llength $removed] hold buffers removed from rst_n"

# ROUTE STAGE VIEWS
save_stage 5_route
write_verilog $results/5_route.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef -corner slow $results/5_route.spef
read_spef -corner fast $results/5_route.spef

foreach {check corner} {max slow min fast} {
    set path [worst_path $check $corner]
    puts [format "eco: rst_n %s at %s %.1f ps to %s" [expr {$check eq "max" ? "setup" : "hold"}] $corner \
              [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_stage 5_route
report_corners 5_route
