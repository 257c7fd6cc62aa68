source flow/btb_top_1ghz/corners.tcl

read_db $results/3_place.odb
read_top_constraints
set block [ord::get_db_block]

# SPARE FLOPS
set spare_cells [expr {[info exists ::env(SPARE_CELLS)] && [string is true -strict $::env(SPARE_CELLS)]}]
if {$spare_cells} {
    source flow/common/spares.tcl
    set spare_clock_pins [detach_spare_flops]
}

# CLOCK TREES
# RVT buffers only, with the partition's skew and slew aims from the tool
# hook. The ways are sinks with the insertion delay of their timing views.
# The direction-table SRAMs stay on clk, and the tree builder balances them
# with the registers, because they have no insertion delay of their own.
# Their arrivals are written out below.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_tree_args [list -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_R]
hook clock_tree_args
clock_tree_synthesis {*}$clock_tree_args
if {$spare_cells} {
    attach_spare_flops $spare_clock_pins clk
}

# AXI CLOCK DELAY
# axi_clk has 82 sinks and a tree of three levels, while clk waits for the
# ways' own trees. A chain of buffers at the axi_clk root brings its
# registers to the mean clk arrival at the slow corner, because both
# domains are timed as one.
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_gap {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}
}

set axi_port [$block findBTerm axi_clk]
set axi_net [$axi_port getNet]
set box [[lindex [$axi_port getBPins] 0] getBBox]
set chain_x [expr {([$box xMin] + [$box xMax]) / 2}]
set chain_y [expr {[$box yMax] + 2 * [$block getDbUnitsPerMicron]}]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set chain_end $axi_net
set chain {}
set gap [clock_gap]
puts [format "cts: axi_clk registers %.1f ps ahead of clk before the delay chain" $gap]
while {$gap > 0} {
    set loads {}
    foreach iterm [$chain_end getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffer [odb::dbInst_create $block $chain_master axi_clk_delay_[llength $chain]]
    $buffer setLocation $chain_x $chain_y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block axi_clk_delayed_[llength $chain]]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $chain_end
    [$buffer findITerm Y] connect $out
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    set chain_end $out
    lappend chain $buffer
    estimate_parasitics -placement
    set last_gap $gap
    set gap [clock_gap]
    # The last buffer goes again where it overshoots by more than it closed.
    if {$gap < 0 && -$gap > $last_gap} {
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect [[$buffer findITerm A] getNet]
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        set chain [lrange $chain 0 end-1]
        estimate_parasitics -placement
        set gap [clock_gap]
        break
    }
}
set_dont_touch [get_cells [lmap buffer $chain {$buffer getName}]]
puts [format "cts: %d buffers ahead of the axi_clk tree, gap to clk then %.1f ps" [llength $chain] $gap]
detailed_placement

# RESET SYNCHRONIZERS
# The shift mode times removal at the synchronizers' flops from a reset pin
# that may change at the mean clock arrival, and their leaf clocked them
# 36 ps after that mean at FF. Hold repair then padded each reset pin by
# about 200 ps at SS, which the functional bound from the reset pin to the
# ready outputs could not take. Each synchronizer's two flops get a clock
# buffer of their own on the net above their leaf buffer, which clocks them
# earlier. Hung on that net without a buffer, they came 50.9 ps ahead of the
# mean at SS, over the 50 ps that sign-off allows registers on port paths.
# The release paths they launch had 200 ps of setup slack.
set synchronizers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_(core|axi)_reset\.stage[12]_n} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        regexp {^(u_(core|axi)_reset)} [$inst getName] -> owner
        dict lappend synchronizers $owner $inst
    }
}
foreach owner [lsort [dict keys $synchronizers]] {
    set flops [dict get $synchronizers $owner]
    set leaf [[[lindex $flops 0] findITerm CLK] getNet]
    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        error "cts: no leaf buffer in front of $owner"
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clkbuf_${owner}]
    lassign [[lindex $flops 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_${owner}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach flop $flops {
        set clock_pin [$flop findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
    }
    puts "cts: $owner synchronizer clocked by clkbuf_${owner} from [$parent getName] ahead of [$leaf_buffer getName]"
}
global_connect
detailed_placement

# PORT BUDGETS
# Read again behind the tree, so that the port delays count from the mean
# register arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_top_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {clk axi_clk} {
    foreach corner {slow fast} {
        puts [format "cts: %s mean register latency %.1f ps at the %s corner" $clock [mean_clock_arrival $clock $corner] $corner]
    }
}
set out [open $reports/4_1_tree_srams.txt w]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"] {
    foreach corner {slow fast} {
        with_output_to_variable arrival [list report_arrival -scene $corner -digits 1 $pin]
        puts $out "[get_full_name $pin] $corner [string trim $arrival]"
    }
}
close $out
report_clock_skew -digits 1 > $reports/4_1_tree_skew.txt
report_corners 4_1_tree

# PORT BUFFERS
# Setup repair here took the buffers off six fetch inputs, which sign-off
# requires between every port and the logic. The buffers on the signal
# ports stay as placed from here on.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]]} {
            lappend port_buffers [$inst getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $port_buffers] port buffers kept"

# TIMING REPAIR
# Setup at the slow corner first, then hold at both. The margin covers the
# extracted wires.
set hold_margin 20
repair_design
repair_timing -setup -repair_tns 100
# The setup guard keeps hold buffers off paths with less setup slack than
# this, so that the delay goes where setup has room (runs/011). At the top
# the crossings from axi_clk need hold padding on paths of little setup slack,
# and a guard of 40 ps left them short of hold.
set setup_guard 10
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
report_corners 4_cts
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_net scan_en > $reports/4_cts_scan_enable.txt
