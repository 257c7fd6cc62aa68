source flow/btb_way_1ghz/corners.tcl

read_db $results/3_place.odb
read_constraints
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. They are taken off the clock net here and hung on
# the register tree once it is built.
#
# With SRAM_CLOCK_GATES set (release 2.1), each SRAM's clock comes from its
# own clock gate, whose clock pin is taken off instead, and the SRAM's
# buffer below drives the gate.
set sram_gates [expr {[info exists ::env(SRAM_CLOCK_GATES)] && [string is true -strict $::env(SRAM_CLOCK_GATES)]}]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        if {$sram_gates} {
            set gate [[[$iterm getNet] getFirstOutput] getInst]
            if {![string match "ICG*" [[$gate getMaster] getName]]} {
                error "[$inst getName]/clk is driven by [$gate getName], not a clock gate"
            }
            [$gate findITerm CLK] disconnect
        } else {
            $iterm disconnect
        }
        lappend sram_clock_pins $iterm
    }
}

# SPARE FLOPS
set spare_cells [expr {[info exists ::env(SPARE_CELLS)] && [string is true -strict $::env(SPARE_CELLS)]}]
if {$spare_cells} {
    source flow/common/spares.tcl
    set spare_clock_pins [detach_spare_flops]
}

# CLOCK TREE
# RVT buffers only. The tool hook adds the skew and slew aims: 25 ps of skew
# keeps the port registers near the mean arrival that the port budgets count
# from, and 60 ps at the registers stays under the clock slew limit.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_tree_args [list -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_R]
hook clock_tree_args
clock_tree_synthesis {*}$clock_tree_args

# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the same net as the nearest leaf buffer, so that it sits at the level of the
# leaves. Hung on a leaf net itself, an SRAM pin and its wire slowed the edges
# at the leaf's registers past the clock slew limit. Only leaves that reach the
# clock port through buffers alone count, so no clock gate stands in front of
# an SRAM.
proc free_leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[$iterm isClocked]} {
                set drives_register 1
            }
        }
        if {$drives_register && $net ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

set units [$block getDbUnitsPerMicron]
set sram_gate_cell ICGx4_ASAP7_75t_R
set leaves [free_leaf_nets [[$block findBTerm clk] getNet]]
set bank 0
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set leaf_buffer ""
    set best_distance 1e30
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set leaf_buffer [$driver getInst]
                    set best_distance $distance
                }
            }
        }
    }
    set parent [[$leaf_buffer findITerm A] getNet]

    # The new buffer starts 2 um into the channel from the pin and is
    # legalized with the rest.
    set sram [$iterm getInst]
    set inward [expr {[[$sram getBBox] xMin] == 0 ? 2 * $units : -2 * $units}]
    if {$sram_gates} {
        # The buffer drives the gate, sized up, beside the SRAM's pin. The
        # gate takes about 80 ps at x4 against a buffer's 45, which put the
        # SRAM's edge 60 ps behind the registers and into the partition's
        # insertion delay, so the buffer hangs one level above the leaf's
        # parent. At x1 from its placed spot the gate was 190 ps behind.
        set upper [[$parent getFirstOutput] getInst]
        if {[string match "BUF*" [[$upper getMaster] getName]]} {
            set parent [[$upper findITerm A] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$bank]
    $buffer setLocation [expr {$x + $inward}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$bank]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    if {$sram_gates} {
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
        $gate setLocation [expr {$x + $inward}] $y
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $net
    } else {
        $iterm connect $net
    }
    puts [format "cts: %s/clk from clkbuf_sram_%d on %s, beside leaf %s %.1f um away" [$sram getName] $bank \
        [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double($units)}]]
    incr bank
}
if {$spare_cells} {
    attach_spare_flops $spare_clock_pins clk
}
global_connect
detailed_placement

# PORT BUDGETS
# Read again behind the tree, so that the port delays count from the mean
# register arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_1_tree_skew.txt
report_corners 4_1_tree

# TIMING REPAIR
# Setup at the slow corner first, then hold with a margin for the extracted
# wires and for the top's flat timing.
set hold_margin 15
repair_design
repair_timing -setup -repair_tns 100
# The setup guard keeps hold buffers off paths with less setup slack than
# this, so that the delay goes where setup has room (runs/011).
set setup_guard 40
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
report_corners 4_cts
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_net scan_en > $reports/4_cts_scan_enable.txt
