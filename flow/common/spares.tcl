# Spare-cell clusters for metal-only changes, placed after timing repair and
# legalized by the detailed placement that follows. Every instance and net
# of a cluster is named spare_<cluster>_<role>.
proc insert_spare_clusters {clock_port {reach 30.0} {share 0.01}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # CLUSTER CONTENTS
    # Role, RVT cell and the tie net of its logic inputs.
    set recipe {
        tiehi  TIEHIx1_ASAP7_75t_R  {}
        nand_0 NAND2x1_ASAP7_75t_R  high
        nand_1 NAND2x1_ASAP7_75t_R  high
        ao     AO21x1_ASAP7_75t_R   high
        tielo  TIELOx1_ASAP7_75t_R  {}
        nor_0  NOR2x1_ASAP7_75t_R   low
        nor_1  NOR2x1_ASAP7_75t_R   low
        inv_0  INVx1_ASAP7_75t_R    low
        inv_1  INVx1_ASAP7_75t_R    low
        buf    BUFx2_ASAP7_75t_R    low
        flop   DFFHQNx1_ASAP7_75t_R low
    }
    set width 0
    set height 0
    foreach {role name tie} $recipe {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name in the libraries"
        }
        incr width [$master getWidth]
        set height [$master getHeight]
    }
    set cluster_area [expr {double($width) * $height / $units / $units}]

    # CLUSTER COUNT AND FIRST PITCH
    # The count gives the share of the standard-cell area, and the first
    # pitch spreads it over the row area. No pitch exceeds the reach times
    # the square root of two, at which the middle of a grid square lies at
    # the reach from its four clusters.
    lassign [cell_utilization] cell_area
    set wanted [expr {max(1, round($share * $cell_area / $cluster_area))}]
    set rows {}
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $units / $units}]
    }
    set pitch [expr {min(sqrt($row_area / $wanted), $reach * sqrt(2.0))}]

    # KEEP-OUTS
    set keepouts {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set halo [expr {round(1.0 * $units)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }

    # REGISTERS
    # Binned by the reach, for the search of near registers below.
    set registers {}
    set bins [dict create]
    set bin [expr {round($reach * $units)}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend registers [list [$inst getName] $x $y]
            dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] [list $x $y]
        }
    }

    # SITES ON THE GRID
    # Grid points over macros and blockages give no site, and neither do
    # points with no register within the reach. Such a cluster would serve no
    # change and would stretch the clock tree to reach its flop. The pitch is
    # scaled until the grid comes nearest the wanted count.
    set core [$block getCoreArea]
    set widest [expr {$reach * sqrt(2.0)}]
    set best {}
    for {set attempt 0} {$attempt < 8} {incr attempt} {
        set step [expr {round($pitch * $units)}]
        set sites {}
        for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
            for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
                set site [spare_site $rows $keepouts $x $y $width 0]
                if {$site ne "" && [spare_serves $bins $bin $site $width $height $reach]} {
                    lappend sites $site
                }
            }
        }
        if {![llength $best] || abs([llength $sites] - $wanted) < abs([llength [lindex $best 1]] - $wanted)} {
            set best [list $pitch $sites]
        }
        if {[llength $sites] == $wanted || ([llength $sites] < $wanted && $pitch >= $widest)} {
            break
        }
        set pitch [expr {min($widest, $pitch * sqrt(max(1, [llength $sites]) / double($wanted)))}]
    }
    lassign $best pitch sites
    set on_grid [llength $sites]

    # REACH OF EVERY REGISTER
    # A cluster goes onto the row of the farthest register until every
    # register lies within the reach, less 2 um for the moves of the
    # legalizer and of the clock tree stage.
    set limit [expr {($reach - 2.0) * $units}]
    while 1 {
        lassign [spare_farthest $registers $sites $width $height] worst far_x far_y
        if {$worst <= $limit} {
            break
        }
        set site [spare_site $rows $keepouts $far_x $far_y $width 1]
        if {$site eq ""} {
            error [format "spares: no row for a cluster near %.1f %.1f um" [expr {double($far_x) / $units}] [expr {double($far_y) / $units}]]
        }
        lappend sites $site
    }

    # INSTANCES AND TIE NETS
    set clock_net [[$block findBTerm $clock_port] getNet]
    set cluster 0
    foreach site $sites {
        lassign $site x y orient
        set nets [dict create \
            high [odb::dbNet_create $block spare_${cluster}_high] \
            low [odb::dbNet_create $block spare_${cluster}_low]]
        foreach {role name tie} $recipe {
            set master [$db findMaster $name]
            set inst [odb::dbInst_create $block $master spare_${cluster}_$role]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$role eq "tiehi" && $pin eq "H"} {
                    $iterm connect [dict get $nets high]
                } elseif {$role eq "tielo" && $pin eq "L"} {
                    $iterm connect [dict get $nets low]
                } elseif {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$tie ne "" && [$iterm isInputSignal]} {
                    $iterm connect [dict get $nets $tie]
                }
            }
        }
        incr cluster
    }
    global_connect

    # Repair, resizing and Vt swaps must leave every spare as it is.
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]

    set spare_area [expr {$cluster * $cluster_area}]
    lassign [spare_farthest $registers $sites $width $height] worst
    puts [format "spares: %d clusters, %d on a %.2f um grid and %d added for reach, %.2f um2 each" \
        $cluster $on_grid $pitch [expr {$cluster - $on_grid}] $cluster_area]
    puts [format "spares: %.2f um2, %.2f %% of %.1f um2 of standard cells" $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
    puts [format "spares: %d registers, farthest %.1f um from a cluster before legalization" \
        [llength $registers] [expr {$worst / double($units)}]]
    return $cluster
}

# Lower-left corner and orientation of a cluster of this width centred at
# x y, on the row that holds y and outside every keep-out. With clamp set,
# the cluster is moved along the row to fit, else a point that does not fit
# gives no site.
proc spare_site {rows keepouts x y width clamp} {
    foreach row $rows {
        lassign $row row_x0 row_y0 row_x1 row_y1 orient site_width
        if {$y < $row_y0 || $y >= $row_y1 || $row_x1 - $row_x0 < $width} {
            continue
        }
        set left [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
        if {$clamp} {
            set left [expr {max($row_x0, min($left, $row_x1 - $width))}]
        } elseif {$left < $row_x0 || $left + $width > $row_x1} {
            continue
        }
        set blocked 0
        foreach box $keepouts {
            lassign $box box_x0 box_y0 box_x1 box_y1
            if {$left < $box_x1 && $left + $width > $box_x0 && $row_y0 < $box_y1 && $row_y1 > $box_y0} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            return [list $left $row_y0 $orient]
        }
    }
    return ""
}

# Whether a register lies within the reach of the centre of a cluster site.
proc spare_serves {bins bin site width height reach} {
    lassign $site left bottom
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$left + $width / 2.0}]
    set y [expr {$bottom + $height / 2.0}]
    set column [expr {int($x) / $bin}]
    set row [expr {int($y) / $bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $bins $key]} {
                continue
            }
            foreach point [dict get $bins $key] {
                lassign $point px py
                if {hypot($px - $x, $py - $y) <= $reach * $units} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Distance from the register farthest from any cluster to its nearest
# cluster centre, and that register's centre.
proc spare_farthest {registers sites width height} {
    set worst 0.0
    set far_x 0
    set far_y 0
    foreach register $registers {
        lassign $register name x y
        set nearest 1e30
        foreach site $sites {
            lassign $site left bottom
            set dx [expr {$left + $width / 2.0 - $x}]
            set dy [expr {$bottom + $height / 2.0 - $y}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set far_x $x
            set far_y $y
        }
    }
    list $worst $far_x $far_y
}

# SPARE FLOPS AND THE CLOCK TREE
# The spare flops leave the clock net before the tree is built and go onto
# its nearest leaf afterwards, so that they neither shape nor deepen the tree.
# Scattered among the registers as sinks, they took the partition's tree from
# six levels to eight and its insertion delay up by 33 ps.
proc detach_spare_flops {} {
    unset_dont_touch [get_cells spare_*_flop]
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "spare_*_flop" [$inst getName]]} {
            set pin [$inst findITerm CLK]
            lappend pins $pin
            $pin disconnect
        }
    }
    return $pins
}

# Leaf nets: those that reach the clock port through buffers alone and
# drive a register's clock pin.
proc spare_leaf_nets {clock_port} {
    set leaves {}
    set nets [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[$iterm isClocked]} {
                set drives_register 1
            }
        }
        if {$drives_register && [$net getFirstOutput] ne "NULL"} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc attach_spare_flops {pins clock_port} {
    set leaves [spare_leaf_nets $clock_port]
    if {![llength $leaves]} {
        error "spares: no leaf of $clock_port's tree"
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set farthest 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        set best ""
        set best_distance 1e30
        foreach net $leaves {
            lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $pin connect $best
        set farthest [expr {max($farthest, $best_distance)}]
    }
    set_dont_touch [get_cells spare_*_flop]
    puts [format "spares: %d spare flops on the leaves of %s, the farthest %.1f um from its leaf buffer" \
        [llength $pins] $clock_port [expr {$farthest / double($units)}]]
}
