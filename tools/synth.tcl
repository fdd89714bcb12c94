# Synthesis of one level, driven by the variables that tools.mk exports.

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
# The first file sets the units and the flop and clock buffer flavour, macros come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : {}}] {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# REGISTERS
# Every register of the text keeps its own flop, so that sign-off's RTL check and the
# equivalence proof can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# POWER
# With a dump of the workload at the ports, power has a weight beside area and the cells are
# chosen by what switches. Every clock gate stands in the RTL, so none is inferred.
set_clock_gating -off
set power_options {}
if {[info exists ::env(SYNTH_ACTIVITY)] && $::env(SYNTH_ACTIVITY) ne ""} {
  read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) $::env(SYNTH_ACTIVITY)
  set power_options [list -power $::env(SYNTH_POWER_WEIGHT)]
}

synthesize -stages $out_dir/stages {*}$power_options

# RESULTS
write_netlist $out_dir/$top.v
report_results -power > $out_dir/results.rpt
report_power > $out_dir/power.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
