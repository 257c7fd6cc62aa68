# CONNECTIONS OF THE CHANGE LIST
# Every cell stays where release 2.1 placed it. Only pins move between
# nets, and every pin that leaves a net is written with its box, so that the
# wiring step removes its landing.
read_db $::env(MO_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set pins_out [open $::env(MO_PINS) w]
puts $pins_out "instance\tpin\tfrom\tto\txlo\tylo\txhi\tyhi"
set new_nets {}
set changes [open $::env(MO_CHANGES)]
while {[gets $changes line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
        error "change list: not four fields: $line"
    }
    lassign $fields inst_name pin_name net_name signal
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "change list: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "change list: no pin $pin_name on $inst_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "change list: a new net must be named eco_*, not $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend new_nets $net_name
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old_name eq $net_name} {
        error "change list: $inst_name/$pin_name is already on $net_name"
    }
    # Release 2.1 kept its spares and their tie nets away from repair.
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
    }
    $net setDoNotTouch 0
    set box [$iterm getBBox]
    puts $pins_out [join [list $inst_name $pin_name $old_name $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
close $changes
close $pins_out

# CHECKS
# The change adds no cell, and every new net has one driver and a load.
if {[llength [$block getInsts]] != $cells_before} {
    error "connect: the cell count changed"
}
foreach net_name $new_nets {
    set net [$block findNet $net_name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "connect: $net_name has $drivers drivers and $loads loads"
    }
}
# NETS OF THE CHANGE
# New nets, released nets that gain a pin, and released nets that only
# lose one: the bound on the nets that sign-off may find routed again.
set joined {}
set cut {}
set pins_in [open $::env(MO_PINS)]
gets $pins_in
while {[gets $pins_in line] >= 0} {
    lassign [split $line \t] inst_name pin_name from to
    if {$to ni $new_nets && $to ni $joined} {
        lappend joined $to
    }
    if {$from ne "-" && $from ni $cut} {
        lappend cut $from
    }
}
close $pins_in
set cut_only [lmap net $cut { expr {$net in $joined ? [continue] : $net} }]
puts "connect: [llength $new_nets] new nets, [llength $joined] released nets joined,\
    [llength $cut_only] that only lose pins, [expr {[llength $new_nets] + [llength $joined] + [llength $cut_only]}] in all"

write_db $::env(MO_DIR)/1_connect.odb
write_def $::env(MO_DIR)/1_connect.def
