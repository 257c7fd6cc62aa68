source flow/btb_top_1ghz/setup.tcl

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
# The outline is twice as wide as tall. The two plain channels take what the
# blocks leave of that width, from 4.32 um (room for the straps that join the
# ways) up to 12 um each, and any rest is split into plain margins west of
# u_way0 and east of u_way3. Wider ways make the outline a little wider than
# twice its height.
set grid 0.432
set strip [expr {14 * 2.16}]
set column [expr {ceil(40.0 / $grid) * $grid}]
set height [expr {$strip + $way_height}]
set target [expr {round(2 * $height / $grid) * $grid}]
set channel [expr {floor(max(10 * $grid, min(12.0, ($target - 4 * $way_width - $column) / 2)) / $grid) * $grid}]
set blocks [expr {4 * $way_width + 2 * $channel + $column}]
set margin [expr {max(0.0, floor(($target - $blocks) / 2 / $grid) * $grid)}]
set width [expr {$blocks + 2 * $margin}]

# The grade drops in for release 1.1: its outline is the released one as
# fixed figures, 420.336 x 205.2 um, and the derivation above must meet it
# with the partition's fixed outline.
set released_width 420.336
set released_height 205.2
if {abs($width - $released_width) > 1e-6 || abs($height - $released_height) > 1e-6} {
    error [format "floorplan: derived die %.3f x %.3f um is not the released %.3f x %.3f um" $width $height $released_width $released_height]
}
set width $released_width
set height $released_height
puts [format "floorplan: die %.3f x %.3f um (%.2f to 1), ways %.3f x %.3f um, strip %.2f um, column %.3f um, channels %.3f um, margins %.3f um" \
    $width $height [expr {$width / $height}] $way_width $way_height $strip $column $channel $margin]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# WAYS
# West to east: u_way0, channel, u_way1, column, u_way2, channel, u_way3, all
# R0 with their pins facing the strip.
set way_x [lmap offset [list 0.0 [expr {$way_width + $channel}] \
    [expr {2 * $way_width + $channel + $column}] [expr {3 * $way_width + 2 * $channel + $column}]] {expr {$margin + $offset}}]
foreach way $ways x $way_x {
    place_macro -macro_name [$way getName] -location [list $x $strip] -orientation R0 -exact
    $way setPlacementStatus FIRM
    puts [format "floorplan: [$way getName] at %.3f %.3f" $x $strip]
}

# SRAM COLUMN
# The four banks are stacked against u_way2, R0, so that their pins face west
# to the column's logic. The stack is centred in the column's height on the
# M4 grid.
set column_west [expr {$margin + 2 * $way_width + $channel}]
set sram_x [expr {$column_west + $column - $sram_width}]
# The stacked SRAMs stand apart, because abutted banks put the lowest read
# pin of one within the M4 wide-metal spacing of the blockage below it.
set sram_gap 0.48
set sram_y [expr {$strip + round(($way_height - [llength $srams] * $sram_height - ([llength $srams] - 1) * $sram_gap) / 2 / 0.048) * 0.048}]
foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
    $sram setPlacementStatus FIRM
    puts [format "floorplan: [$sram getName] at %.3f %.3f" $sram_x $sram_y]
    set sram_y [expr {$sram_y + $sram_height + $sram_gap}]
}

# KEEP-OUTS AND TAPS
# Rows stop 1 um short of every block. Row pieces narrower than the channel
# limit are dropped, which leaves the channels without rows, and the pieces
# in the margins beside the ways go too. Blockages over both keep the top
# logic in the strip and the column. Taps every 25 um keep every cell inside
# the 30 um tap rule.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 12.0
set plain [list [list [expr {[lindex $way_x 0] + $way_width}] [lindex $way_x 1]] \
    [list [expr {[lindex $way_x 2] + $way_width}] [lindex $way_x 3]]]
if {$margin > 0} {
    lappend plain [list 0.0 $margin] [list [expr {$width - $margin}] $width]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach area $plain {
        if {[$box yMin] >= $strip * $units && [$box xMin] >= [lindex $area 0] * $units && [$box xMax] <= [lindex $area 1] * $units} {
            odb::dbRow_destroy $row
            break
        }
    }
}
foreach area $plain {
    create_blockage -region [list [lindex $area 0] $strip [lindex $area 1] $height]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 12.0

# ROUTING LAYERS
# M1 carries only pins and rails.
set_routing_layers -signal M2-M7 -clock M4-M7

# SCAN FLOPS
swap_scan_flops $scan_enable_port $scan_exclude

source flow/btb_top/pdn.tcl
source flow/btb_top/pins.tcl

save_stage 2_floorplan
report_stage 2_floorplan
