set ::clock_tree_built 1
source flow/load_corners.tcl
set layers [dict get {zomba_lane {M2-M6 M4-M6} zomba_fe {M2-M7 M4-M7}} $design]
set_routing_layers -signal [lindex $layers 0] -clock [lindex $layers 1]

# Each step writes every instance's master and prints the setup at the lanes' inputs.
proc write_step {name} {
  set channel [open $::stage_dir/masters_$name.tsv w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $channel
  set bases [dict create]
  foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name == zomba_lane" *] -filter "direction == input"] {
    regsub -all {\[\d+\]} [get_property $pin lib_pin_name] {} base
    dict lappend bases $base $pin
  }
  set figures {}
  dict for {base pins} $bases {
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1]
    if {[llength $ends] == 0} continue
    set failing [llength [lsearch -all -inline -not [lmap end $ends { expr {[$end slack] < 0} }] 0]]
    lappend figures "$base [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] $failing"
  }
  puts "step $name: [llength [[ord::get_db_block] getInsts]] instances; lane inputs (worst setup ps, failing): [join $figures {, }]"
}

# GLOBAL ROUTE
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
write_step global_route

# REPAIRS
# The repairs and their options must stay those of flow/route.tcl, or the trial no longer ends
# with the route stage's masters.
repair_design
write_step repair_design
repair_timing -setup -setup_margin 0
write_step setup
flow_add_shift_mode
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10
write_step hold
