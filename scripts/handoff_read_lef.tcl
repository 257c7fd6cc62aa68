set name $::env(HANDOFF_BLOCK)
set work $::env(HANDOFF_CHECK_WORK)
file mkdir $work
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
    error "no macro $name in $::env(HANDOFF_LEF)"
}
if {![$master isBlock]} {
    error "$name is not a block"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

# EMPTY DESIGN
# One instance of the block in a floorplan of exactly its outline.
set netlist $work/$name.v
set out [open $netlist w]
puts $out "module handoff_check_$name ();"
puts $out "  $name u_block ();"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design handoff_check_$name
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
set block [ord::get_db_block]
set inst [$block findInst u_block]
$inst setOrigin 0 0
$inst setPlacementStatus FIRM
set box [$inst getBBox]
set die [$block getDieArea]
if {[$box xMin] != [$die xMin] || [$box yMin] != [$die yMin] || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
    error "u_block does not fill the die"
}

# PINS
# Each pin shape touches one edge of the outline, and the supplies are
# straps across it.
set sides [dict create west 0 east 0 south 0 north 0]
set layers {}
set supplies {}
set order {west {} east {}}
set signals 0
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [[$shape getTechLayer] getName]
            if {$type in {POWER GROUND}} {
                dict set supplies [$mterm getName] $type $layer 1
                continue
            }
            dict incr layers $layer
            set touched {}
            if {[$shape xMin] == 0} { lappend touched west }
            if {[$shape xMax] == [$master getWidth]} { lappend touched east }
            if {[$shape yMin] == 0} { lappend touched south }
            if {[$shape yMax] == [$master getHeight]} { lappend touched north }
            if {[llength $touched] != 1} {
                error "pin [$mterm getName] shape on $layer touches [llength $touched] edges"
            }
            dict incr sides $touched
            if {$touched in {west east}} {
                dict lappend order $touched [list [$shape yMin] [$mterm getName]]
            }
        }
    }
    if {$type ni {POWER GROUND}} {
        incr signals
    }
}
dict for {net types} $supplies {
    dict for {type found} $types {
        puts "supply: $net $type on [lsort [dict keys $found]]"
    }
}
foreach wanted [split $::env(HANDOFF_SUPPLIES) ,] {
    lassign [split $wanted :] net type layer
    if {![dict exists $supplies $net $type $layer]} {
        error "no $type pin $net on $layer"
    }
}

# The west and east edges list their pins south to north.
foreach entry $::env(HANDOFF_ORDERS) {
    lassign [split $entry :] side path
    set handle [open $path]
    set wanted [split [string trim [read $handle]] \n]
    close $handle
    set found [lmap pin [lsort -integer -index 0 [dict get $order $side]] { lindex $pin 1 }]
    if {$found ne $wanted} {
        error "$side pins of $name differ from $path"
    }
    puts "order: $side edge as $path, [llength $wanted] pins"
}

check_placement
puts [format "read: %s %.3f x %.3f um, %d signal pins (west %d, east %d, south %d, north %d), layers %s" \
    $name $width $height $signals [dict get $sides west] [dict get $sides east] [dict get $sides south] \
    [dict get $sides north] [lsort -stride 2 -index 0 $layers]]
