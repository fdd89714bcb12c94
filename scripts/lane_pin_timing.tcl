# LIBRARIES AND LAYOUT
foreach lef $::env(TIMING_LEFS) { read_lef $lef }
foreach library $::env(TIMING_LIBS) { read_liberty $library }
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
# The mean-arrival helper that the constraints source measures the built tree only when told
# that there is one.
set ::clock_tree_built 1
source constraints/zomba_fe.func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# LANE INPUTS
set bases [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == zomba_lane" *]] {
  if {[get_property $pin direction] ne "input"} continue
  regsub -all {\[\d+\]} [get_property $pin lib_pin_name] {} base
  dict lappend bases $base $pin
}

set table [open $::env(TIMING_OUT).tsv w]
puts $table "pin\tendpoints\tslack_ps\tsetup_ps\tarrival_ps\trequired_ps\tcapture_clock_ps\tcells\tendpoint\tstartpoint"
set report $::env(TIMING_OUT).rpt
file delete $report
foreach base [lsort [dict keys $bases]] {
  set pins [dict get $bases $base]
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $table [join [list $base [llength $pins] - - - - - - - -] \t]
    continue
  }
  set end [lindex $ends 0]
  set cells 0
  set previous ""
  foreach point [get_property $end points] {
    regsub {/[^/]*$} [get_full_name [get_property $point pin]] {} owner
    if {$owner ne $previous} { incr cells }
    set previous $owner
  }
  set start [get_full_name [get_property $end startpoint]]
  set figures {}
  foreach value [list [$end slack] [$end margin] [$end data_arrival_time] [$end data_required_time] \
                   [$end target_clk_delay]] {
    lappend figures [format %.1f [expr {$value * 1e12}]]
  }
  puts $table [join [list $base [llength $pins] {*}$figures $cells [get_full_name [$end pin]] $start] \t]
  report_checks -to $pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
}
close $table
puts "lane inputs [dict size $bases]"
