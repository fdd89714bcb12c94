# MACRO CLOCK BRANCH
# The tree builder would put the memories on a macro tree of its own, clocked well before the
# registers. Their clock pins are taken off the root before the register tree is built, and
# hung afterwards on a branch of their own from a copy of the root gate. Delay cells then go in
# ahead of the branch, or ahead of the register tree where the branch is too slow, until the
# pins arrive the scheduled offset ahead of the registers.
set macro_clock_masters {fakeram7_256x32 {clk} fakeregfile_32x46 {rclk wclk}}
set macro_clock_count 38
# The flow's dont-use list bars the HB delay cells, so the delays are built of buffers.
set macro_clock_delay_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Sizes tried for the gate copy and the first cells of the branch, to trim what remains.
set macro_clock_trims {OR2x2_ASAP7_75t_L OR2x4_ASAP7_75t_L OR2x6_ASAP7_75t_L OR2x6_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
flow_check_usable [concat $macro_clock_delay_cells $macro_clock_trims]

proc macro_clock_terms {} {
  set terms {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::macro_clock_masters $master]} {
      foreach pin [dict get $::macro_clock_masters $master] {
        lappend terms [$inst findITerm $pin]
      }
    }
  }
  if {[llength $terms] != $::macro_clock_count} {
    flow_check_fail "[llength $terms] macro clock pins, not $::macro_clock_count"
  }
  return $terms
}

proc macro_clock_pin_names {} {
  lmap term [macro_clock_terms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}
}

# Output of a branch cell: a buffer's Y, or a clock gate's GCLK.
proc macro_clock_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# BRANCH SINKS
# A memory whose clock comes from a gate of its own is reached through that gate, which stands
# beside it: the branch ends at the gate's clock pin.
proc macro_clock_sinks {} {
  set sinks {}
  foreach term [macro_clock_terms] {
    set net [$term getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1} {
        flow_check_fail "gate [[$driver getInst] getName] drives [llength $loads] pins, not its memory alone"
      }
      lappend sinks [[$driver getInst] findITerm CLK]
    } else {
      lappend sinks $term
    }
  }
  return $sinks
}

proc macro_clock_detach {} {
  set nets [lsort -unique [lmap term [macro_clock_sinks] {[$term getNet] getName}]]
  if {[llength $nets] != 1} {
    flow_check_fail "macro clock sinks on [llength $nets] nets: $nets"
  }
  set ::macro_clock_root [lindex $nets 0]
  set ::macro_clock_branch_sinks [macro_clock_sinks]
  foreach term $::macro_clock_branch_sinks {
    $term disconnect
  }
  puts "macro clock: [llength $::macro_clock_branch_sinks] sinks of $::macro_clock_count memory clock pins taken off $::macro_clock_root"
}

proc macro_clock_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# The registers that the offset counts against: the clk_core registers of the top. Each lane
# pin is balanced by the tree builder against them with the insertion delay of the lane's view.
proc macro_clock_registers {{clock clk_core}} {
  set skipped [concat [dict keys $::macro_clock_masters] zomba_lane]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni $skipped && ![string match ICG* $master]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Input pins of a net's loads, as names.
proc macro_clock_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [[$term getInst] getName]/[[$term getMTerm] getName]
    }
  }
  return $loads
}

# PARTNERS
# An offset counts against the clk_core registers that launch into the macro's inputs and
# capture from its outputs. A lane's register is at the lane pin's arrival plus the clock
# insertion delay of the lane's view at the pin's slew.
proc macro_clock_lane_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk_core")} $text]
  set arc [string first {max_clock_tree_path} $text $start]
  if {$start < 0 || $arc < 0} {
    flow_check_fail "no clock insertion delay for clk_core in $lib_file"
  }
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  regexp $pattern $text -> slews
  list [lmap value [split $slews ,] {string trim $value}] [lmap value [split $values ,] {string trim $value}]
}

proc macro_clock_table {table slew} {
  lassign $table slews values
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set x0 [lindex $slews [expr {$i - 1}]]
  set x1 [lindex $slews $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc macro_clock_partners {macro_pins} {
  set registers [dict create]
  foreach pin [macro_clock_registers] {
    dict set registers [get_full_name [get_cells -of_objects [get_pins $pin]]] $pin
  }
  set partners [dict create]
  foreach macro_pin $macro_pins {
    set cell [get_cells -of_objects [get_pins $macro_pin]]
    set name [get_full_name $cell]
    if {[dict exists $partners $name]} {
      continue
    }
    set list {}
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
      set start_name [get_full_name $start]
      if {[dict exists $registers $start_name]} {
        lappend list [list register [dict get $registers $start_name]]
      }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 4096 -endpoint_path_count 1] {
      set end [get_cells -of_objects [get_property $path endpoint]]
      set end_name [get_full_name $end]
      if {[dict exists $registers $end_name]} {
        lappend list [list register [dict get $registers $end_name]]
      } elseif {[get_property $end ref_name] eq "zomba_lane"} {
        lappend list [list lane $end_name/clk_core]
      }
    }
    dict set partners $name $list
  }
  return $partners
}

# Mean over the macro pins of the pin's arrival minus the mean arrival of its partners.
proc macro_clock_offset {macro_pins partners insertion} {
  set sum 0.0
  foreach macro_pin $macro_pins {
    set list [dict get $partners [get_full_name [get_cells -of_objects [get_pins $macro_pin]]]]
    set total 0.0
    foreach partner $list {
      lassign $partner kind pin
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      if {$kind eq "lane"} {
        set arrival [expr {$arrival + [macro_clock_table $insertion [get_property [get_pins $pin] slew_max]]}]
      }
      set total [expr {$total + $arrival}]
    }
    set sum [expr {$sum + [get_property [get_pins $macro_pin] arrival_max_rise] - $total / [llength $list]}]
  }
  expr {$sum / [llength $macro_pins]}
}

proc macro_clock_attach {offset_ps tolerance_ps lane_lib} {
  set block [ord::get_db_block]
  set root [$block findNet $::macro_clock_root]
  set gate [[$root getFirstOutput] getInst]
  set output [[[$root getFirstOutput] getMTerm] getName]

  # BRANCH
  set copy [odb::dbInst_create $block [$gate getMaster] macro_clock_gate]
  foreach term [$gate getITerms] {
    if {[$term isInputSignal]} {
      [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
  }
  $copy setLocation {*}[$gate getLocation]
  $copy setPlacementStatus PLACED
  set branch [odb::dbNet_create $block macro_clock]
  $branch setSigType CLOCK
  [$copy findITerm $output] connect $branch
  foreach term $::macro_clock_branch_sinks {
    $term connect $branch
  }
  set pins [macro_clock_pin_names]
  clock_tree_synthesis -clk_nets [$branch getName] -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -distance_between_buffers 40 {*}[layout_tree_bounds 10 60]
  set insertion [macro_clock_lane_insertion $lane_lib]
  estimate_parasitics -placement
  set partners [macro_clock_partners $pins]
  set entries [dict create branch [macro_clock_loads $branch] registers [macro_clock_loads $root]]
  estimate_parasitics -placement

  # DELAY CELLS
  # One cell at a time, on the side that is early, of the size that leaves the smallest error.
  set added {}
  for {set step 0} {$step < 20} {incr step} {
    set error [expr {[macro_clock_offset $pins $partners $insertion] - $offset_ps}]
    if {abs($error) <= $tolerance_ps} {
      break
    }
    set side [expr {$error < 0 ? "branch" : "registers"}]
    set cell [get_name [insert_buffer -load_pins [get_pins [dict get $entries $side]] \
      -buffer_cell [lindex $::macro_clock_delay_cells end] -buffer_name macro_clock_delay -net_name macro_clock]]
    set best [list "" $error]
    foreach master $::macro_clock_delay_cells {
      [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set now [expr {[macro_clock_offset $pins $partners $insertion] - $offset_ps}]
      if {abs($now) < abs([lindex $best 1])} {
        set best [list $master $now]
      }
    }
    if {[lindex $best 0] eq ""} {
      remove_buffers $cell
      estimate_parasitics -placement
      break
    }
    [$block findInst $cell] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    dict set entries $side [list $cell/A]
    lappend added $cell
    estimate_parasitics -placement
  }

  # TRIM
  # Each of the gate copy and the branch's first cells takes the size of its kind that leaves
  # the smallest error.
  foreach name [concat [list [$copy getName]] [lmap pin [macro_clock_loads $branch] {lindex [split $pin /] 0}]] {
    set inst [$block findInst $name]
    set kind [string range [[$inst getMaster] getName] 0 2]
    set best [list [[$inst getMaster] getName] [expr {[macro_clock_offset $pins $partners $insertion] - $offset_ps}]]
    foreach master [lsearch -all -inline -glob $::macro_clock_trims $kind*] {
      $inst swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set now [expr {[macro_clock_offset $pins $partners $insertion] - $offset_ps}]
      if {abs($now) < abs([lindex $best 1])} {
        set best [list $master $now]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
  }

  # The branch and the delay cells stay as built through the repairs.
  set kept [list [$copy getName] {*}$added]
  set nets [list $branch]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && ![[$inst getMaster] isBlock]} {
        lappend kept [$inst getName]
        lappend nets [[macro_clock_output $inst] getNet]
      }
    }
  }
  set_dont_touch [get_cells [lsort -unique $kept]]
  puts [format "macro clock: %d delay cells (%s), pins at %.1f ps, offset to partners %.1f ps, plan %.1f ps" \
    [llength $added] [join [lmap cell $added {get_property [get_cells $cell] ref_name}] " "] \
    [macro_clock_mean $pins] [macro_clock_offset $pins $partners $insertion] $offset_ps]
}

# TREES ALIGNED FOR SHIFT
# In shift, scan_clk drives all three trees, and every path between them is timed for hold.
# The roots of the sample and bus trees are delayed until their registers arrive with those
# of the core clock, so that hold repair does not pad every crossing.
proc macro_clock_align {clock controller tolerance_ps} {
  set block [ord::get_db_block]
  set gated [[[$block findInst $controller.u_func_gate.u_icg] findITerm GCLK] getNet]
  set gates [lsort -unique [lmap term [macro_clock_loads $gated] {lindex [split $term /] 0}]]
  if {[llength $gates] != 1} {
    flow_check_fail "$controller drives its tree through [llength $gates] gates"
  }
  set root [[$block findInst [lindex $gates 0]] findITerm Y]
  set entry [macro_clock_loads [$root getNet]]
  set pins [macro_clock_registers $clock]
  set core [macro_clock_registers]
  set added {}
  for {set step 0} {$step < 20} {incr step} {
    set error [expr {[macro_clock_mean $pins] - [macro_clock_mean $core]}]
    if {$error >= -$tolerance_ps} {
      break
    }
    set cell [get_name [insert_buffer -load_pins [get_pins $entry] -buffer_cell [lindex $::macro_clock_delay_cells 0] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay]]
    set best [list "" $error]
    foreach master $::macro_clock_delay_cells {
      [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set now [expr {[macro_clock_mean $pins] - [macro_clock_mean $core]}]
      if {abs($now) < abs([lindex $best 1])} {
        set best [list $master $now]
      }
    }
    if {[lindex $best 0] eq ""} {
      remove_buffers $cell
      estimate_parasitics -placement
      break
    }
    [$block findInst $cell] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set entry [list $cell/A]
    lappend added $cell
    estimate_parasitics -placement
  }
  if {[llength $added] > 0} {
    set_dont_touch [get_cells $added]
  }
  puts [format "clock %s: %d delay cells, registers at %.1f ps, clk_core registers at %.1f ps" $clock \
    [llength $added] [macro_clock_mean $pins] [macro_clock_mean $core]]
}

# REGISTERS AHEAD OF THE CORE GATE
# The core clock controller's own registers hang on the root, ahead of its gate. The tree
# builder balances them against the gated tree before the delay cells of the offset go in ahead
# of that tree, so they come out early; they are delayed here until they arrive with the
# registers behind the gate.
proc macro_clock_align_ungated {controller tolerance_ps} {
  set block [ord::get_db_block]
  set gate [$block findInst $controller.u_func_gate.u_icg]
  set root [[$gate findITerm CLK] getNet]
  set entry {}
  set pins {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || $inst eq $gate} {
        continue
      }
      if {$net eq $root} {
        lappend entry [$inst getName]/[[$term getMTerm] getName]
      }
      if {[[$inst getMaster] isSequential]} {
        lappend pins [$inst getName]/[[$term getMTerm] getName]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        flow_check_fail "[$inst getName] on the clock root ahead of $controller is neither a buffer nor a register"
      }
    }
  }
  if {[llength $pins] == 0} {
    return
  }
  set core [lmap pin [macro_clock_registers] {expr {$pin in $pins ? [continue] : $pin}}]
  set added {}
  for {set step 0} {$step < 20} {incr step} {
    set error [expr {[macro_clock_mean $pins] - [macro_clock_mean $core]}]
    if {$error >= -$tolerance_ps} {
      break
    }
    set cell [get_name [insert_buffer -load_pins [get_pins $entry] -buffer_cell [lindex $::macro_clock_delay_cells 0] \
      -buffer_name ungated_delay -net_name ungated_delay]]
    set best [list "" $error]
    foreach master $::macro_clock_delay_cells {
      [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set now [expr {[macro_clock_mean $pins] - [macro_clock_mean $core]}]
      if {abs($now) < abs([lindex $best 1])} {
        set best [list $master $now]
      }
    }
    if {[lindex $best 0] eq ""} {
      remove_buffers $cell
      estimate_parasitics -placement
      break
    }
    [$block findInst $cell] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set entry [list $cell/A]
    lappend added $cell
    estimate_parasitics -placement
  }
  if {[llength $added] > 0} {
    set_dont_touch [get_cells $added]
  }
  puts [format "clock %s ahead of the gate: %d registers, %d delay cells (%s), registers at %.1f ps, clk_core registers at %.1f ps" \
    $controller [llength $pins] [llength $added] [join [lmap cell $added {get_property [get_cells $cell] ref_name}] " "] \
    [macro_clock_mean $pins] [macro_clock_mean $core]]
}

# CLOCK ROOTS
# Each controller's functional gate, scan gate and the OR that merges them are placed side by
# side at a planned point, the core's group in the middle and the others beside it.
proc clock_roots_place {controllers x_um y_um pitch_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column 0
  foreach controller $controllers {
    set func [$block findInst $controller.u_func_gate.u_icg]
    set scan [$block findInst $controller.u_scan_gate.u_icg]
    if {$func eq "NULL" || $scan eq "NULL"} {
      flow_check_fail "$controller has no functional or scan gate"
    }
    set loads [macro_clock_loads [[$func findITerm GCLK] getNet]]
    set scan_loads [macro_clock_loads [[$scan findITerm GCLK] getNet]]
    if {[llength $loads] != 1 || [llength $scan_loads] != 1 ||
        [lindex [split [lindex $loads 0] /] 0] ne [lindex [split [lindex $scan_loads 0] /] 0]} {
      flow_check_fail "the gates of $controller do not meet in one cell: $loads, $scan_loads"
    }
    set root [$block findInst [lindex [split [lindex $loads 0] /] 0]]
    set x [expr {$x_um + $column * $pitch_um}]
    set left [expr {round(($x - 1.0) * $dbu)}]
    foreach inst [list $func $root $scan] {
      $inst setLocation $left [expr {round($y_um * $dbu)}]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    puts [format "clock root of %s: %s, %s and %s at %.1f, %.1f um" $controller [$func getName] [$root getName] \
      [$scan getName] $x $y_um]
    set column [expr {$column == 0 ? -1 : ($column < 0 ? -$column : -$column - 1)}]
  }
}
