# Fault for the threshold recovery stage: every LVT or SLVT cell on the worst setup path at the
# slow corner moves to RVT without the passes' checks, so the stage's last check must stop it.
set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
set names [lsort -unique [lmap point [get_property $path points] {
  get_full_name [get_cells -of_objects [get_property $point pin]]
}]]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $names [vt_name $inst]] < 0} {
    continue
  }
  foreach from {SL L} {
    set twin [vt_twin [$inst getMaster] $from R]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr moved
      break
    }
  }
}
puts "fault: $moved cells of the worst setup path moved to RVT"
vt_annotate
