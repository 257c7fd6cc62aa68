source flow/btb_way_1ghz/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $kit/setRC.tcl

# SIZE
# The outline is release 1.1's, as fixed figures, so that the grade drops in
# for the released partition: 92.88 x 174.96 um. Its height holds two SRAMs
# stacked, with a margin above and below. The starting utilization counts
# cells and SRAMs over the core, as the placer's area report does, and is
# reported here against the 54% of the released partition.
set width 92.88
set height 174.96
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams [list [$inst getName] $inst]
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $units}]
set sram_height [expr {double([$sram_master getHeight]) / $units}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set core_area [expr {$width * $height}]
puts [format "floorplan: (cell area %.1f um2 + %d SRAMs %.1f um2) / core %.1f um2 = starting utilization %.2f %% (fixed outline %.2f x %.2f um)" \
    $cell_area [llength $srams] $sram_area $core_area [expr {100.0 * ($sram_area + $cell_area) / $core_area}] $width $height]
puts [format "floorplan: logic channel %.2f um between the SRAM columns" [expr {$width - 2 * $sram_width}]]

# OUTLINE
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# SRAMS
# Banks in name order: even banks in the west column, mirrored so that their
# pins face east, odd banks in the east column facing west, lower pair first.
# The pairs sit level, centred in height on the M4 grid. The upper pair
# stands two M4 pitches above the lower one. Abutted, the lowest M4 pin of an
# upper SRAM lay 0.048 um from the blockage of the one below, where the wide
# metal rule of M4 asks 0.072 um, and the router's check failed on it.
set sram_gap 0.096
set bottom [expr {round(($height - 2 * $sram_height - $sram_gap) / 2 / 0.048) * 0.048}]
set bank 0
foreach sram $srams {
    set level [expr {$bank / 2}]
    set y [expr {$bottom + $level * ($sram_height + $sram_gap)}]
    if {$bank % 2 == 0} {
        place_macro -macro_name [$sram getName] -location [list 0 $y] -orientation MY
    } else {
        place_macro -macro_name [$sram getName] -location [list [expr {$width - $sram_width}] $y] -orientation R0
    }
    $sram setPlacementStatus FIRM
    puts "floorplan: bank $bank [$sram getName] at [$sram getOrient] [expr {[[$sram getBBox] xMin] / double($units)}] [expr {[[$sram getBBox] yMin] / double($units)}]"
    incr bank
}

# KEEP-OUTS AND TAPS
# Rows stop 1 um short of every SRAM, which leaves the standard cells out of
# a 1 um halo. Taps every 25 um keep every cell inside the 30 um tap rule.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

# ROUTING LAYERS
# M1 carries only pins and rails.
set_routing_layers -signal M2-M6 -clock M4-M6

# SCAN FLOPS
swap_scan_flops $scan_enable_port $scan_exclude

source flow/btb_way/pdn.tcl
source flow/btb_way_1ghz/pins.tcl

save_stage 2_floorplan
report_stage 2_floorplan
