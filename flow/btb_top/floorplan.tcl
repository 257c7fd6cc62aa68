source flow/btb_top/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_wire_values

# BLOCKS
# Ways and direction-table SRAMs in name order.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ways {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        btb_way {lappend ways [list [$inst getName] $inst]}
        fakeram_256x64 {lappend srams [list [$inst getName] $inst]}
    }
}
set ways [lmap entry [lsort -dictionary -index 0 $ways] {lindex $entry 1}]
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
set way_master [[lindex $ways 0] getMaster]
set way_width [expr {double([$way_master getWidth]) / $units}]
set way_height [expr {double([$way_master getHeight]) / $units}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $units}]
set sram_height [expr {double([$sram_master getHeight]) / $units}]

# SIZE
# The ways stand on a strip of top logic along the south edge. The strip is a
# whole number of 2.16 um steps (rows and M4 tracks), so the ways' rows and
# pins fall on the top's grid. Widths are on 0.432 um, the step of the sites
# and the M3 and M5 tracks. The column holds the SRAM stack and its logic.
# The two plain channels take what is left of an outline twice as wide as
# tall, up to 12 um each.
set grid 0.432
set strip [expr {14 * 2.16}]
set column [expr {ceil(40.0 / $grid) * $grid}]
set height [expr {$strip + $way_height}]
set channel [expr {(2 * $height - 4 * $way_width - $column) / 2}]
set channel [expr {floor(max(0.0, min(12.0, $channel)) / $grid) * $grid}]
set width [expr {4 * $way_width + 2 * $channel + $column}]
puts [format "floorplan: die %.3f x %.3f um, ways %.3f x %.3f um, strip %.2f um, column %.3f um, channels %.3f um" \
    $width $height $way_width $way_height $strip $column $channel]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# WAYS
# West to east: u_way0, channel, u_way1, column, u_way2, channel, u_way3, all
# R0 with their pins facing the strip.
set way_x [list 0.0 [expr {$way_width + $channel}] \
    [expr {2 * $way_width + $channel + $column}] [expr {3 * $way_width + 2 * $channel + $column}]]
foreach way $ways x $way_x {
    place_macro -macro_name [$way getName] -location [list $x $strip] -orientation R0 -exact
    $way setPlacementStatus FIRM
    puts [format "floorplan: [$way getName] at %.3f %.3f" $x $strip]
}

# SRAM COLUMN
# The four banks are stacked against u_way2, R0, so that their pins face west
# to the column's logic. The stack is centred in the column's height on the
# M4 grid.
set column_west [expr {2 * $way_width + $channel}]
set sram_x [expr {$column_west + $column - $sram_width}]
set sram_y [expr {$strip + round(($way_height - [llength $srams] * $sram_height) / 2 / 0.048) * 0.048}]
foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
    $sram setPlacementStatus FIRM
    puts [format "floorplan: [$sram getName] at %.3f %.3f" $sram_x $sram_y]
    set sram_y [expr {$sram_y + $sram_height}]
}

# KEEP-OUTS AND TAPS
# Rows stop 1 um short of every block, and taps every 25 um keep every cell
# inside the 30 um tap rule. Row pieces narrower than the channel limit are
# dropped, which leaves the channels without rows, and blockages over them
# keep the top logic in the strip and the column.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 12.0
foreach left {0 2} {
    set west [expr {[lindex $way_x $left] + $way_width}]
    set east [lindex $way_x [expr {$left + 1}]]
    if {$east > $west} {
        create_blockage -region [list $west $strip $east $height]
    }
}

# ROUTING LAYERS
# M1 carries only pins and rails.
set_routing_layers -signal M2-M7 -clock M4-M7

# SCAN FLOPS
swap_scan_flops $scan_enable_port $scan_exclude

source flow/btb_top/pdn.tcl
source flow/btb_top/pins.tcl

save_stage 2_floorplan
report_stage 2_floorplan
