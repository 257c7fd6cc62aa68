# SCAN SETTINGS
# Eight chains on clk run through the top's own flops and then through the
# same chain of each way in turn. One chain on axi_clk holds the register
# flops. The synchronizer flops stay out of every chain.
set scan_enable_port scan_en
set scan_exclude {u_core_reset.* u_axi_reset.*}
set scan_core_chains 8
set scan_register_chain 8
set scan_ways {u_way0 u_way1 u_way2 u_way3}

# The clock port that a flop's clock pin is reached from, through clock
# gates and buffers, or an empty string.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Run a chain from a scan-in net through the flops in order, and return the
# net of the last flop's output.
proc chain_flops {net flops} {
    set block [ord::get_db_block]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }
    return $net
}

# Drive a scan-out port from a net, in place of the constant of the RTL.
proc drive_scan_out {name net} {
    set port [[ord::get_db_block] findBTerm $name]
    set tie_net [$port getNet]
    $port disconnect
    if {$tie_net ne "NULL"} {
        release_tie $tie_net
    }
    $port connect $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Chains by location, after a first placement. The top's core flops are cut
# into strips west to east, one a chain, and each strip is run east to west
# towards the ways' scan inputs at the south edge of u_way0.
proc stitch_top_chains {} {
    set block [ord::get_db_block]
    set core {}
    set register {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
        switch [clock_source $inst] {
            clk {lappend core $entry}
            axi_clk {lappend register $entry}
            default {error "scan: no clock port found for [$inst getName]"}
        }
    }

    set core [lsort -integer -index 1 $core]
    set total [llength $core]
    set chains $::scan_core_chains
    set first_way [$block findInst [lindex $::scan_ways 0]]
    set last_way [$block findInst [lindex $::scan_ways end]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $core [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set flops [lmap entry [lsort -integer -decreasing -index 1 $strip] {lindex $entry 0}]

        # scan in, top segment, then the ways' own chain, which the RTL links
        set way_in [$first_way findITerm "scan_in\[$chain\]"]
        set net [port_net "scan_in\[$chain\]"]
        $way_in disconnect
        $way_in connect [chain_flops $net $flops]

        set way_out [$last_way findITerm "scan_out\[$chain\]"]
        set net [$way_out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$last_way getName]_scan_out_$chain"]
            $way_out connect $net
        }
        drive_scan_out "scan_out\[$chain\]" $net
        puts "scan: chain $chain has [llength $flops] top flops and the ways' chain $chain"
    }

    set chain $::scan_register_chain
    set flops [lmap entry [lsort -integer -index 1 $register] {lindex $entry 0}]
    set net [chain_flops [port_net "scan_in\[$chain\]"] $flops]
    drive_scan_out "scan_out\[$chain\]" $net
    puts "scan: chain $chain has [llength $flops] axi_clk flops"
}
