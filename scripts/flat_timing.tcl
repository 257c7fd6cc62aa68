set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set blocks $::env(FLAT_BLOCKS)
file mkdir $reports

proc fail {text} {
    puts "FAIL: flat timing $::mode $::corner: $text"
    exit 1
}

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

# The level is the partition instance a pin lies in, or top.
proc level {pin} {
    set name [get_full_name $pin]
    set head [lindex [split $name /] 0]
    expr {[string first / $name] > 0 && $head in $::blocks ? $head : "top"}
}

proc loads {net} {
    with_output_to_variable text { report_net $net }
    expr {[regexp {Number of loads: (\d+)} $text -> count] ? $count : 0}
}

# {endpoint {slack start end}} of each endpoint's worst path, slack in seconds
proc worst_by_endpoint {side args} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
        set slack [$end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 0] <= $slack} continue
        dict set found $endpoint [list $slack [level [get_property $end startpoint]] [level [get_property $end endpoint]]]
    }
    return $found
}

# {key {wns tns failing count}} over the endpoints, keyed by the script in key
proc tally {worst key} {
    set rows {}
    dict for {endpoint entry} $worst {
        lassign $entry slack start end
        set name [subst $key]
        lassign [expr {[dict exists $rows $name] ? [dict get $rows $name] : {1e30 0 0 0}}] wns tns failing count
        set wns [expr {min($wns, $slack)}]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
        dict set rows $name [list $wns $tns $failing [incr count]]
    }
    return $rows
}

if {[catch {

# INPUTS
set top_spef $::env(FLAT_TOP_SPEF)
set block_spef $::env(FLAT_BLOCK_SPEF)
set unreadable {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_BLOCK_NETLIST) $block_spef $::env(FLAT_TOP_NETLIST) $top_spef $::env(FLAT_SDC)] {
    if {![file readable $file]} { lappend unreadable $file }
}
if {[llength $unreadable]} {
    fail "cannot read [join $unreadable {, }]"
}

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# RESET ARCS
# The reset pins reach the ready outputs through the synchronizers'
# asynchronous clear, an arc that the timer traces only when asked to. The
# bounds from the reset pins in the constraints then cover those paths.
set ::sta_preset_clear_arcs_enabled 1

# NETLISTS
# Every cell must have a timing view: an unknown cell stops the link here
# instead of becoming a black box with its paths cut.
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
    fail "link of $::env(FLAT_TOP) failed"
}
foreach block $blocks {
    if {[get_cells -quiet $block] eq ""} { fail "no instance $block in $::env(FLAT_TOP)" }
}

# PARASITICS
read_spef $top_spef
foreach block $blocks {
    read_spef -path $block $block_spef
}

# ANNOTATION
# A driver without loads has no wire to extract, so only loaded nets count.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set unannotated {}
set partial {}
set section ""
set file [open $reports/annotation.rpt]
set lines [split [read $file] \n]
close $file
foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
        set section [expr {$part eq "" ? "unannotated" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        if {$section eq "partial"} {
            lappend partial $name
        } elseif {$section eq "unannotated"} {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                lappend unannotated $name
                continue
            }
            if {$net ne "" && [loads $net] > 0} {
                lappend unannotated $name
            }
        }
    }
}
set missing [expr {[llength $unannotated] + [llength $partial]}]

# CONSTRAINTS
# The helper of the port budgets propagates the clocks once this is set.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}

# Scaling every clock by one factor keeps the edges of clk and axi_clk
# aligned, as the SDC has them.
set scale [expr {[info exists ::env(FLAT_PERIOD_SCALE)] ? $::env(FLAT_PERIOD_SCALE) : 1}]
if {$scale != 1} {
    foreach clock [all_clocks] {
        set waveform [lmap edge [$clock waveform] { expr {[sta::time_sta_ui $edge] * $scale} }]
        create_clock -name [get_name $clock] -period [expr {[get_property $clock period] * $scale}] \
            -waveform $waveform [get_property $clock sources]
    }
}
set_propagated_clock [all_clocks]

# CLOCK GATES
# Where the enable or test enable of a kit clock gate is held at 1, the timer
# disables the gate's unconditional clock arc and passes no rising edge, so
# the registers behind it go untimed. Those pins are set to don't-care.
set held {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held $pin
    }
}
if {[llength $held]} {
    set_logic_dc $held
}

# WORST PATHS
set digits {-digits 1 -fields {slew cap fanout} -format full_clock_expanded}
report_checks -path_delay max -group_path_count 10 -sort_by_slack {*}$digits > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack {*}$digits > $reports/hold.rpt

# Paths through the pins of any partition copy, on either side.
set boundary [get_pins [lmap block $blocks { string cat $block /* }]]
report_checks -path_delay max -through $boundary -group_path_count 10 -sort_by_slack {*}$digits > $reports/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -sort_by_slack {*}$digits > $reports/boundary_hold.rpt

# SUMMARY
set out [open $reports/summary.txt w]
puts $out "flat timing of $::env(FLAT_TOP), mode $mode, corner $corner"
puts $out "top      $::env(FLAT_TOP_NETLIST) $top_spef"
puts $out "blocks   $::env(FLAT_BLOCK_NETLIST) $block_spef ([join $blocks {, }])"
if {$scale != 1} {
    puts $out "periods  scaled by $scale"
}
puts $out [format "nets     %d unannotated with loads, %d partially annotated (at most %d in all)" \
    [llength $unannotated] [llength $partial] $::env(FLAT_UNANNOTATED_LIMIT)]
foreach name [concat $unannotated $partial] {
    puts $out "         $name"
}

puts $out "gates    [llength $held] clock gate enables held at 1 set to don't-care"

set verdict {}
if {$missing > $::env(FLAT_UNANNOTATED_LIMIT)} {
    lappend verdict "$missing nets not fully annotated"
}

# Reset to the ready outputs, which the functional mode bounds.
if {$mode eq "func"} {
    set readies [get_ports {fetch_ready upd_ready axi_awready axi_wready axi_arready}]
    set resets [get_ports {rst_n axi_rst_n}]
    report_checks -path_delay max -from $resets -to $readies -group_path_count 5 {*}$digits > $reports/reset_ready.rpt
    set reset_paths [find_timing_paths -path_delay max -from $resets -to $readies -group_path_count 5]
    set reset_slack [expr {[llength $reset_paths] ? [ps [[lindex $reset_paths 0] slack]] : "none"}]
    puts $out "reset    [llength $reset_paths] worst reset-to-ready paths, slack $reset_slack ps"
    if {![llength $reset_paths]} {
        lappend verdict "no path from a reset pin to a ready output"
    } elseif {[[lindex $reset_paths 0] slack] < 0} {
        lappend verdict "reset to ready slack $reset_slack ps"
    }
}
foreach side {max min} check {setup hold} {
    set worst [worst_by_endpoint $side]
    if {![dict size $worst]} {
        lappend verdict "no $check check"
        continue
    }

    # A register none of whose pins ends a path is not timed at all.
    if {$side eq "max"} {
        set timed {}
        foreach endpoint [dict keys $worst] {
            dict set timed [string range $endpoint 0 [string last / $endpoint]-1] 1
        }
        set untimed [lmap cell [all_registers -edge_triggered -cells] {
            if {[dict exists $timed [get_full_name $cell]]} continue
            get_full_name $cell
        }]
        puts $out "regs     [llength $untimed] registers without a setup check"
        foreach name [lrange $untimed 0 19] {
            puts $out "         $name"
        }
        if {[llength $untimed]} {
            lappend verdict "[llength $untimed] registers untimed"
        }
    }
    set crossing [worst_by_endpoint $side -through $boundary]
    set wns [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    puts $out ""
    puts $out [format "%-5s wns %8s ps  tns %10s ps  over %d endpoints" $check [ps $wns] [ps $tns] [dict size $worst]]
    puts $out [format "  %-16s %10s %12s %8s %10s" level "wns ps" "tns ps" failing endpoints]
    set rows [tally $worst {$end}]
    foreach name [concat top $blocks] {
        if {![dict exists $rows $name]} continue
        lassign [dict get $rows $name] level_wns level_tns failing count
        puts $out [format "  %-16s %10s %12s %8d %10d" $name [ps $level_wns] [ps $level_tns] $failing $count]
    }
    puts $out [format "  %-16s %10s %12s %8s %10s" "start > end" "wns ps" "tns ps" failing endpoints]
    set rows [tally $crossing {$start > $end}]
    foreach name [lsort [dict keys $rows]] {
        lassign [dict get $rows $name] level_wns level_tns failing count
        puts $out [format "  %-16s %10s %12s %8d %10d" $name [ps $level_wns] [ps $level_tns] $failing $count]
    }
    if {$wns < 0} {
        lappend verdict "$check wns [ps $wns] ps, tns [ps $tns] ps"
    }
    set $check [ps $wns]
}
close $out
set file [open $reports/summary.txt]
puts [read $file]
close $file

if {[llength $verdict]} {
    fail [join $verdict {; }]
}
puts "PASS: flat timing $mode $corner: setup wns $setup ps, hold wns $hold ps"

} error]} {
    fail "stopped: $error"
}
