# The router's checker, run afresh, and opens, dead ends and loops in the
# routed metal.
detailed_route -check_only -output_drc $route_check
set route_violations [regexp -all -line {^violation type} [exec cat $route_check]]
puts "route: $route_violations router violations in $route_check"
set wiring_faults [check_wiring -verbose]
puts "route: $wiring_faults wiring faults"
