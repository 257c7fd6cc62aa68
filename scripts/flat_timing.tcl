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

# Liberty's least low pulse on a pin at a slew in ps, the largest over its
# min_pulse_width groups. The timer checks pulse width at register clock
# pins only, so the tables are read here.
proc low_pulse_width {lib_cell pin_name slew} {
    set file [sta::liberty_library_property [$lib_cell liberty_library] filename]
    set handle [open $file rb]
    set text [read $handle]
    close $handle
    if {[file extension $file] eq ".gz"} {
        set text [zlib gunzip $text]
    }
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        error "$file: no time unit in ps or ns"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]

    set cell_name [$lib_cell name]
    if {![regexp -indices "\\n\\s*cell\\s*\\(\\s*\"?$cell_name\"?\\s*\\)" $text cell_at]} {
        error "$file: no cell $cell_name"
    }
    set cell_end [expr {[regexp -indices -start [lindex $cell_at 1] {\n\s*cell\s*\(} $text next] ? [lindex $next 0] : "end"}]
    set cell_text [string range $text [lindex $cell_at 1] $cell_end]
    if {![regexp -indices "\\n\\s*pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $cell_text pin_at]} {
        error "$file: no pin $pin_name in $cell_name"
    }
    set pin_end [expr {[regexp -indices -start [lindex $pin_at 1] {\n\s*pin\s*\(} $cell_text next] ? [lindex $next 0] : "end"}]
    set pin_text [string range $cell_text [lindex $pin_at 1] $pin_end]

    set widths {}
    foreach group [lrange [split [regsub -all {\n\s*timing\s*\(\s*\)\s*\{} $pin_text \x01] \x01] 1 end] {
        if {![regexp {timing_type\s*:\s*"?min_pulse_width"?} $group]} continue
        if {![regexp {fall_constraint\s*\([^)]*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"\s*\)[^\}]*values\s*\(\s*\\?\s*"([^"]*)"} $group -> index values]} continue
        set xs [lmap x [split $index ,] { expr {[string trim $x] * $scale} }]
        set ys [lmap y [split $values ,] { expr {[string trim $y] * $scale} }]
        lappend widths [interpolate $xs $ys $slew]
    }
    if {![llength $widths]} {
        error "$file: no low min_pulse_width table on $cell_name/$pin_name"
    }
    return [tcl::mathfunc::max {*}$widths]
}

# Linear between table points, and past the ends along the end segment.
proc interpolate {xs ys x} {
    if {[llength $xs] == 1} { return [lindex $ys 0] }
    set at 0
    while {$at < [llength $xs] - 2 && $x > [lindex $xs $at+1]} { incr at }
    lassign [lrange $xs $at $at+1] x0 x1
    lassign [lrange $ys $at $at+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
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

# PARTITION SRAMS
# The top's constraints derate only its own SRAMs. The ways' SRAMs have a
# typical view only as well, so they take the 10% that the partition's
# constraints give them.
set way_srams [get_lib_cells -quiet */fakeram_256x128]
if {[llength $way_srams] == 0} {
    fail "no fakeram_256x128 library cell to derate"
}
set_timing_derate -early 0.90 -cell_delay $way_srams
set_timing_derate -late 1.10 -cell_delay $way_srams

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

# FLAT_CLOCK_OFFSET (ps) delays axi_clk at its pin against clk, or advances
# it when negative, to try an offset that the chip might deliver.
set offset [expr {[info exists ::env(FLAT_CLOCK_OFFSET)] ? $::env(FLAT_CLOCK_OFFSET) : 0}]
if {$offset != 0} {
    set_clock_latency -source $offset [get_clocks axi_clk]
}

# FLAT_UNSET_CROSSING_UNCERTAINTY=1 removes the uncertainty that the
# constraints set between clk and axi_clk, so that each clock's own margins
# apply. Constraints that carry an offset window as such uncertainty are then
# timed at one applied offset without counting the window twice.
set crossing_unset [expr {[info exists ::env(FLAT_UNSET_CROSSING_UNCERTAINTY)] && $::env(FLAT_UNSET_CROSSING_UNCERTAINTY)}]
if {$crossing_unset} {
    foreach {from to} {clk axi_clk axi_clk clk} {
        unset_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup -hold
    }
}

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
if {$offset != 0} {
    puts $out "offset   axi_clk $offset ps after clk at the pins"
}
if {$crossing_unset} {
    puts $out "crossing uncertainty between clk and axi_clk unset, each clock's own applies"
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
# The summary gives slacks to 0.1 ps. levels.tsv gives the same worst
# slacks to 0.001 ps, a row a check and scope, for comparisons with other
# timers' figures at that precision.
set exact [open $reports/levels.tsv w]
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
        # Spare flops have their data input tied, so no path ends at them.
        # They are counted apart and fail nothing.
        set untimed {}
        set spares 0
        foreach cell [all_registers -edge_triggered -cells] {
            set name [get_full_name $cell]
            if {[dict exists $timed $name]} {
                continue
            }
            if {[string match "spare_*_flop" [lindex [split $name /] end]]} {
                incr spares
                continue
            }
            lappend untimed $name
        }
        puts $out "spares   $spares spare flops with a tied data input, without a setup check"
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
    puts $exact [join [list $check all [format %.3f [sta::time_sta_ui $wns]]] \t]
    puts $out [format "  %-16s %10s %12s %8s %10s" level "wns ps" "tns ps" failing endpoints]
    set rows [tally $worst {$end}]
    foreach name [concat top $blocks] {
        if {![dict exists $rows $name]} continue
        lassign [dict get $rows $name] level_wns level_tns failing count
        puts $out [format "  %-16s %10s %12s %8d %10d" $name [ps $level_wns] [ps $level_tns] $failing $count]
        puts $exact [join [list $check $name [format %.3f [sta::time_sta_ui $level_wns]]] \t]
    }
    puts $out [format "  %-16s %10s %12s %8s %10s" "start > end" "wns ps" "tns ps" failing endpoints]
    set rows [tally $crossing {$start > $end}]
    foreach name [lsort [dict keys $rows]] {
        lassign [dict get $rows $name] level_wns level_tns failing count
        puts $out [format "  %-16s %10s %12s %8d %10d" $name [ps $level_wns] [ps $level_tns] $failing $count]
        puts $exact [join [list $check $name [format %.3f [sta::time_sta_ui $level_wns]]] \t]
    }
    if {$wns < 0} {
        lappend verdict "$check wns [ps $wns] ps, tns [ps $tns] ps"
    }
    set $check [ps $wns]
}
close $exact

# CLOCK DOMAINS
# An offset between the clk and axi_clk pins moves every path of one
# direction by the same amount, so the worst setup and hold path of each
# direction bound the offset that the block tolerates.
puts $out ""
puts $out "domains  worst path of each direction between clk and axi_clk"
set domain_report [open $reports/domains.rpt w]
foreach {from to} {clk axi_clk axi_clk clk} {
    foreach side {max min} check {setup hold} {
        set paths [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $paths]} {
            puts $out [format "  %-5s %-16s none" $check "$from > $to"]
            lappend verdict "no $check path from $from to $to"
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[$path slack] < [$worst slack]} { set worst $path }
        }
        puts $out [format "  %-5s %-16s %8s ps  %5d endpoints  %s > %s" $check "$from > $to" [ps [$worst slack]] \
            [llength $paths] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        puts $domain_report "$check, $from to $to"
        with_output_to_variable text {
            report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -group_path_count 3 {*}$digits
        }
        puts $domain_report $text
    }
}
close $domain_report

# RESET PULSE
# A low pulse on each reset pin must still be as wide as Liberty asks where
# it reaches the synchronizers' asynchronous pins. A clock on each reset pin
# gives the late delay of the falling edge and the early delay of the rising
# edge to each pin, without credit for the path they share. The clocks stay
# to the end of the session, so this comes last.
puts $out ""
puts $out "pulse    least low pulse on each reset pin for the synchronizers' asynchronous pins, in ps"
puts $out [format "  %-10s %-40s %8s %8s %6s %7s %7s" port pin fall rise slew width least]
set async {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {RESETN SETN} && [sta::pin_sim_logic_value $pin] eq "X"} {
        lappend async $pin
    }
}
set half [sta::time_sta_ui 5e-9]
foreach port {rst_n axi_rst_n} {
    create_clock -name pulse_$port -period [expr {2 * $half}] -waveform [list 0 $half] [get_ports $port]
    set_propagated_clock [get_clocks pulse_$port]
}
foreach port {rst_n axi_rst_n} {
    set reached 0
    foreach pin $async {
        sta::redirect_string_begin
        report_arrival $pin -digits 3
        set text [sta::redirect_string_end]
        if {![regexp "\\(pulse_$port \\^\\) r (-?\[0-9.\]+):" $text -> rise]} continue
        if {![regexp "\\(pulse_$port v\\) r \\S+ f -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> fall]} {
            lappend verdict "$port reaches [get_full_name $pin] inverted"
            continue
        }
        set fall [expr {$fall - $half}]
        set slew [expr {max([get_property $pin slew_max_fall], [get_property $pin slew_max_rise])}]
        set width [low_pulse_width [[$pin instance] liberty_cell] [get_property $pin lib_pin_name] $slew]
        puts $out [format "  %-10s %-40s %8.1f %8.1f %6.1f %7.1f %7.1f" $port [get_full_name $pin] $fall $rise $slew $width \
            [expr {$width + $fall - $rise}]]
        incr reached
    }
    if {!$reached} {
        puts $out [format "  %-10s none" $port]
        lappend verdict "$port reaches no asynchronous register pin"
    }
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
