# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows of the strip and the column, and M5 and M6
# straps cross them there; both stop at the blocks. M6 and M8 both run east
# to west, so M7 straps north to south join the M6 straps and the ways' M6
# supply pins to M8. M8 and M9 cover the whole die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 get wider cut pitches than the defaults, which break the
# cut spacing of V6 and V7 (0.045 um) and the rules of V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# WAY GRID
# The M7 straps drop onto the ways' M6 supply pins.
define_pdn_grid -name way -macro -cells btb_way -voltage_domains CORE
add_pdn_connect -grid way -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
# The M5 straps cross the SRAMs' M4 supply rails.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# BUMPS
# Power comes in at a modeled bump array on M9, with bumps 25 um apart in
# rows 50 um apart. VDD and VSS alternate along a row and from one row to
# the next, so each rail has a bump every 50 um. A bump feeds the M9 straps
# of its net under its 16 um pad, at the bump's centre. The points are
# written in the form that the sign-off configuration takes.
set bump_pitch 25.0
set row_pitch 50.0
set pad 16.0
set m9_straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend m9_straps [list $net [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}] \
                    [expr {[$wire yMin] / double($units)}] [expr {[$wire yMax] / double($units)}]]
            }
        }
    }
}
set sources [dict create VDD {} VSS {}]
set bumps 0
for {set row 0} {($row + 0.5) * $row_pitch < $height} {incr row} {
    set y [expr {($row + 0.5) * $row_pitch}]
    for {set site 0} {($site + 0.5) * $bump_pitch < $width} {incr site} {
        set x [expr {($site + 0.5) * $bump_pitch}]
        set net [lindex {VDD VSS} [expr {($site + $row) % 2}]]
        incr bumps
        foreach strap $m9_straps {
            lassign $strap strap_net strap_x strap_low strap_high
            if {$strap_net eq $net && abs($strap_x - $x) <= $pad / 2 && $y >= $strap_low && $y <= $strap_high} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $y]
            }
        }
    }
}
set out [open $results/power_sources.toml w]
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $out
puts "pdn: $bumps bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points on M9"
