# PIN ORDER
# West to east along the south edge, by interface, so that the top reaches
# each group from its own side of the strip below the partitions.
set groups {
    {lkp_valid lkp_addr[*]}
    {ret_*}
    {wu_valid wu_alloc wu_addr[*] wu_type[*] wu_taken wu_target[*] wu_stamp[*] wu_parity_inject inv_req}
    {wu_release[*] wu_dropped holdoff_req busy}
    {scan_en scan_in[*] scan_out[*] clk rst_n way_id[*]}
}
set ordered {}
foreach group $groups {
    foreach pattern $group {
        foreach port [lsort -dictionary [lmap object [get_ports $pattern] {get_full_name $object}]] {
            if {$port ni $ordered} {
                lappend ordered $port
            }
        }
    }
}
set strays [lmap bterm [$block getBTerms] {
    if {[$bterm getName] in $ordered || [$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
if {[llength $strays]} {
    error "pins: no group for $strays"
}

# PIN SLOTS
# Pins share the channel's width evenly, alternating between M3 and M5 on
# their own tracks. Slots keep clear of the M5 straps, whose via stacks also
# land on M3 at the edge.
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
                lappend straps [list [expr {[$wire xMin] / double($units)}] [expr {[$wire xMax] / double($units)}]]
            }
        }
    }
}

set x_first [expr {$sram_width + 1.0}]
set x_last [expr {$width - $sram_width - 1.0}]
set slots {}
for {set x [expr {0.009 + ceil(($x_first - 0.009) / 0.036) * 0.036}]} {$x <= $x_last} {set x [expr {$x + 0.036}]} {
    set clear 1
    foreach strap $straps {
        if {$x > [lindex $strap 0] - 0.1 && $x < [lindex $strap 1] + 0.1} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend slots $x
    }
}
if {[llength $slots] < [llength $ordered]} {
    error "pins: [llength $ordered] pins but only [llength $slots] free M3 tracks on the south edge"
}

# CLOCK PIN
# At the top, the ways stand at x = 0, 97.2, 230.256 and 327.456 um, that
# is at 0 and 3.456 um on the top's M7 strap pitch of 10.8 um, whose straps
# cover 2.0 to 3.664 um of each pitch. In the released partition the clock
# pin lay under a strap in u_way2 and u_way3, and at u_way2 the gcell edge
# below the pin stayed one track over the global router's reserve. The
# clock pin goes to the free M5 track nearest 71.3 um, which lies 6.5 um
# into the pitch for u_way0 and u_way1 and 9.956 um for u_way2 and u_way3,
# at least 2.8 um from every M7 strap in all four copies.
set clock_target 71.3
set pin_length 0.216
set index 0
set taken {}
foreach port $ordered {
    if {$port eq "clk"} {
        incr index
        continue
    }
    set x [lindex $slots [expr {round(double($index) * ([llength $slots] - 1) / ([llength $ordered] - 1))}]]
    if {$index % 2 == 1} {
        set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $port -layer M5 -location [list $x [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length]
    } else {
        place_pin -pin_name $port -layer M3 -location [list $x [expr {$pin_length / 2}]] -pin_size [list 0.018 $pin_length]
    }
    lappend taken $x
    incr index
}
set clock_x ""
foreach x [lsort -real -command {apply {{a b} {
    expr {abs($a - $::clock_target) < abs($b - $::clock_target) ? -1 : (abs($a - $::clock_target) > abs($b - $::clock_target) ? 1 : 0)}
}}} $slots] {
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    set clear 1
    foreach other $taken {
        if {abs($other - $x) < 0.072} {
            set clear 0
            break
        }
    }
    if {$clear} {
        set clock_x $x
        break
    }
}
if {$clock_x eq ""} {
    error "pins: no free M5 track for the clock pin"
}
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length]
puts [format "pins: clk at %.3f um" $clock_x]
puts [format "pins: %d pins on the south edge from %.2f to %.2f um" [llength $ordered] $x_first $x_last]
