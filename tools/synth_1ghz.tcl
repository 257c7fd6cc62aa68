# Run from the project root by make: gatesyn tools/synth_1ghz.tcl
# Synthesis of the 1 GHz grade (release 2.0).

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

# LIBRARIES
# Slow corner, RVT ahead of LVT. The first library sets the time unit (ps),
# so the SRAM views (ns) come last.
set_thread_count $::env(THREADS)
read_liberty {*}$::env(KIT_SLOW_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
read_lef $::env(KIT_TECH_LEF)
read_lef {*}$::env(KIT_CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(KIT)/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
# Flops, latches and clock gates stay RVT. The smallest cells stay out as in
# the platform's own flow, to ease routing.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_dont_use {DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L ICG*_ASAP7_75t_L CKINV*_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# DESIGN
set parameters {}
foreach assignment $::env(RTL_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(DESIGN) {*}$parameters {*}$::env(RTL_FILES)

# Registers keep their names and polarity, so the equivalence check and the
# sign-off RTL check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC)

# The instantiated clock gates stay, also where an enable is constant, and so
# do the reset bypass cells, whose form keeps the raw reset off the logic.
set gates [get_cells -quiet -hierarchical {*u_icg *u_bypass *u_test_mode_inv}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $results/equiv/stages
write_netlist $results/1_synth.v

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cell_usage.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
