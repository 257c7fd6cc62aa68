# SCRATCH ROUTING OF THE CHANGE
# Read from the patched DEF, every net that the change does not route is
# made special, so the router sees its wiring as fixed and cannot move it.
# A joined net keeps only its new pins and one anchor, the existing pin
# nearest to them, and its released wiring stays with it as fixed wiring, so
# the added branch leaves the net at an existing point. Its other pins are
# left unconnected in this session, under their released vias, which the
# router reports as shorts that it cannot mend and that the final database
# does not have. Only this session's new wiring is spliced back into the
# patched DEF.
foreach lef $::env(MO_LEFS) {
    read_lef $lef
}
read_def $::env(MO_DIR)/2_trim.def
set block [ord::get_db_block]

# NETS OF THE CHANGE
set pins [open $::env(MO_DIR)/1_pins.tsv]
gets $pins
set routed [dict create]
while {[gets $pins line] >= 0} {
    lassign [split $line \t] inst_name pin_name from to
    dict lappend routed $to [list $inst_name $pin_name]
}
close $pins

# HELD WIRING
# Each released wire becomes special wiring of its own net, shape by shape.
proc hold_wire {net {free_boxes {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "scratch: a block via on [$net getName]"
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            if {[[$via getBottomLayer] getName] eq "M1" && [on_free_pin $free_boxes $x $y]} {
                continue
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

proc on_free_pin {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} {
        continue
    }
    incr held_shapes [hold_wire $net]
    $net setSpecial
    incr held_nets
}
puts "scratch: $held_nets nets held with $held_shapes shapes"

# ANCHORS OF THE JOINED NETS
set anchors [open $::env(MO_DIR)/3_anchors.tsv w]
puts $anchors "net\tanchor\tnew_pins"
dict for {net_name new_pins} $routed {
    set net [$block findNet $net_name]
    if {[string match eco_* $net_name]} {
        continue
    }
    set x_sum 0
    set y_sum 0
    foreach pin $new_pins {
        set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x_sum / [llength $new_pins]}]
    set y [expr {$y_sum / [llength $new_pins]}]
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {$key in $new_pins} {
            continue
        }
        set box [$iterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $bterm
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "scratch: $net_name has no pin to anchor its branch"
    }
    # The anchor keeps no via of the held wiring in this session, since the
    # router finds no access to a pin under a fixed via. Its branch then
    # lands on the anchor, mostly where the released via stands, and the
    # splice drops such a copy.
    set free_boxes {}
    foreach iterm [$net getITerms] {
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {$iterm eq $best} {
            set box [$iterm getBBox]
            lappend free_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$key ni $new_pins} {
            $iterm disconnect
        }
    }
    if {[string match *dbBTerm* $best]} {
        set anchor "port [$best getName]"
    } else {
        set anchor "[[$best getInst] getName]/[[$best getMTerm] getName]"
    }
    hold_wire $net $free_boxes
    puts $anchors "$net_name\t$anchor\t[llength $new_pins]"
}
close $anchors

# ROUTE ON M2 TO M5
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(MO_DIR)/3_scratch_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
write_def $::env(MO_DIR)/3_scratch.def

set nets [open $::env(MO_DIR)/3_nets.txt w]
foreach net_name [dict keys $routed] {
    puts $nets $net_name
}
close $nets
