# PIN GROUPS
# Fetch on the west edge and prediction on the east edge, both level with
# the strip. Update, clocks, resets, scan and AXI4-Lite share the middle of
# the south edge, west to east in that order.
set sides {
    west {fetch_valid fetch_redirect fetch_redirect_* fetch_addr[*] fetch_ready}
    east {pred_*}
    south {upd_* clk rst_n scan_en test_mode scan_in[*] scan_out[*] axi_rst_n axi_clk axi_*}
}
set placed {}
dict for {side patterns} $sides {
    set ports {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_full_name $object}]] {
            if {$port ni $placed} {
                lappend ports $port
                lappend placed $port
            }
        }
    }
    dict set sides $side $ports
}
set strays [lmap bterm [$block getBTerms] {
    if {[$bterm getName] in $placed || [$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
if {[llength $strays]} {
    error "pins: no side for $strays"
}

# The west and east edges follow the pin orders in pins/, south to north.
foreach side {west east} {
    set handle [open pins/$side.order]
    set order [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lsort [dict get $sides $side]] ne [lsort $order]} {
        error "pins: pins/$side.order does not list exactly the $side pins"
    }
    dict set sides $side $order
}

# PIN SLOTS
# Pins alternate between two layers of one direction on their own tracks:
# M3 and M5 on the south edge, M4 and M6 on the west and east edges. Slots
# keep clear of the straps that reach the edge (M5 on the south edge, M6 on
# the others), whose via stacks also land on the lower layers there.
proc strap_ranges {layer axis} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set ranges {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
                    if {$axis eq "x"} {
                        lappend ranges [list [expr {[$wire xMin] / double($units)}] [expr {[$wire xMax] / double($units)}]]
                    } else {
                        lappend ranges [list [expr {[$wire yMin] / double($units)}] [expr {[$wire yMax] / double($units)}]]
                    }
                }
            }
        }
    }
    return $ranges
}

# Supply vias that reach a layer within reach of an edge, as ranges across it.
proc edge_via_ranges {layer edge reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set ranges {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                if {$layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                    continue
                }
                if {abs([$wire xMin] / double($units) - $edge) < $reach || abs([$wire xMax] / double($units) - $edge) < $reach} {
                    # edge_slots keeps 0.1 um from each range, and a via needs 0.05
                    lappend ranges [list [expr {[$wire yMin] / double($units) + 0.05}] [expr {[$wire yMax] / double($units) - 0.05}]]
                }
            }
        }
    }
    return $ranges
}

proc edge_slots {from to offset pitch straps} {
    set slots {}
    for {set position [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch}]} {$position <= $to} {set position [expr {$position + $pitch}]} {
        set clear 1
        foreach strap $straps {
            if {$position > [lindex $strap 0] - 0.1 && $position < [lindex $strap 1] + 0.1} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend slots $position
        }
    }
    return $slots
}

# Spread ports evenly over the slots of an edge. The first layer of the pair
# sets the slots, and every other pin moves to the nearest track of the
# second layer.
proc place_edge_pins {side ports slots} {
    set pin_length 0.216
    set layers [dict get {south {M3 0.018 M5 0.024 0.012 0.048} west {M4 0.024 M6 0.032 0.016 0.064} east {M4 0.024 M6 0.032 0.016 0.064}} $side]
    lassign $layers lower lower_width upper upper_width upper_offset upper_pitch
    if {[llength $slots] < [llength $ports]} {
        error "pins: [llength $ports] pins but only [llength $slots] free tracks on the $side edge"
    }
    set index 0
    foreach port $ports {
        set position [lindex $slots [expr {round(double($index) * ([llength $slots] - 1) / max(1, [llength $ports] - 1))}]]
        set layer $lower
        set pin_width $lower_width
        if {$index % 2 == 1} {
            set position [expr {$upper_offset + round(($position - $upper_offset) / $upper_pitch) * $upper_pitch}]
            set layer $upper
            set pin_width $upper_width
        }
        switch $side {
            south {place_pin -pin_name $port -layer $layer -location [list $position [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]}
            west {place_pin -pin_name $port -layer $layer -location [list [expr {$pin_length / 2}] $position] -pin_size [list $pin_length $pin_width]}
            east {place_pin -pin_name $port -layer $layer -location [list [expr {$::width - $pin_length / 2}] $position] -pin_size [list $pin_length $pin_width]}
        }
        incr index
    }
    puts [format "pins: %d pins on the %s edge from %.3f to %.3f um" [llength $ports] $side [lindex $slots 0] [lindex $slots end]]
}

# The side edges keep 1 um clear at both ends of the strip. The south pins
# take 120 um about the middle of the die, under the column.
set strip_straps [strap_ranges M6 y]
set west_slots [edge_slots 1.0 [expr {$strip - 1.0}] 0.012 0.048 [concat $strip_straps [edge_via_ranges M4 0.0 0.3]]]
set east_slots [edge_slots 1.0 [expr {$strip - 1.0}] 0.012 0.048 [concat $strip_straps [edge_via_ranges M4 $width 0.3]]]
place_edge_pins west [dict get $sides west] $west_slots
place_edge_pins east [dict get $sides east] $east_slots
set middle [expr {$width / 2}]
set south_slots [edge_slots [expr {$middle - 60.0}] [expr {$middle + 60.0}] 0.009 0.036 [strap_ranges M5 x]]
place_edge_pins south [dict get $sides south] $south_slots
