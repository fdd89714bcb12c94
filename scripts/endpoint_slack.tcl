# Setup slack of every endpoint at the slow corner, on a placed database with estimated wires.
source flow/load.tcl
estimate_parasitics -placement

set out [open $stage_dir/endpoints.tsv w]
puts $out "endpoint\tstartpoint\tslack_ps\tclock"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq "-INF"} {
    continue
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  set clock [get_property $path endpoint_clock]
  if {$clock ne ""} {
    set clock [get_name $clock]
  }
  puts $out [format "%s\t%s\t%.1f\t%s" $endpoint $startpoint $slack $clock]
}
close $out
puts "endpoints [llength $paths]"

# The five worst paths in full, for the record.
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $stage_dir/worst_paths.rpt
report_tns
report_wns
