# Scan insertion by database edits, for levels whose flops are DFFHQN.

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Replace every DFFHQN flop by the SDFH flop of the same drive and flavour,
# and tie its scan enable to the port. Flops named by exclude stay as they are.
proc swap_scan_flops {enable_port exclude} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
            continue
        }
        if {[matches_any [$inst getName] $exclude]} {
            incr kept
            continue
        }
        set scan_master [$db findMaster SDFH${drive}_$suffix]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFH${drive}_$suffix for [$inst getName]"
        }

        # The scan flop has two pins more, which swapMaster refuses, so the
        # flop is made anew under its own name with the same connections.
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops, $kept excluded"
}

# Chain the scan flops into count chains by location. Flops are cut into
# count vertical strips of equal size, west to east. Each chain climbs the
# west half of its strip and comes back down the east half, so that it starts
# and ends at the south edge where the scan ports sit.
proc stitch_scan_chains {count in_format out_format} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set order [concat $up $down]

        # scan in to the first flop
        set port [$block findBTerm [format $in_format $chain]]
        set net [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$port getName]]
            $port connect $net
        }
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $net
            }
        }

        # last flop to scan out, in place of the constant that the RTL drives
        set port [$block findBTerm [format $out_format $chain]]
        set tie_net [$port getNet]
        $port disconnect
        if {$tie_net ne "NULL"} {
            release_tie $tie_net
        }
        $port connect $net
        puts "scan: chain $chain has [llength $order] flops"
    }
}

# Remove a net, and the tie cell that drives it, once nothing reads it.
proc release_tie {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set readers 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers > 0} {
        return
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}
