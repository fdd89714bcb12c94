# POWER RECOVERY BY THRESHOLD
# On the routed lane, cells whose paths have setup time to spare move to the next higher
# threshold, whose cells draw less internal power for each edge: flip-flops from LVT to RVT, logic
# from SLVT to LVT and from LVT to RVT. A twin of another threshold has the same outline and pins,
# so no wire moves. Each pass swaps the cells whose worst setup slack at the slow corner leaves
# room for the swap, times the design again on the routed parasitics, and takes back the swaps
# on every path that then ends under its margin, in setup at the slow corner or in hold at the
# fast one, in both modes, until none is left. The clock network, the spare cells and the cells
# on paths to and from the ports keep their thresholds, so that the tree and the lane's timing
# views at its ports stay as routed.
set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_report.tcl
flow_add_shift_mode

# The timer drops the parasitics of a net whose cells change master, so the routed database is
# extracted again after each change, as the final stage extracts it.
proc vt_annotate {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::stage_dir/recovery.spef
  foreach scene [concat $::corners [expr {[info exists ::flow_shift_scenes] ? $::flow_shift_scenes : {}}]] {
    read_spef -corner $scene $::stage_dir/recovery.spef
  }
}
vt_annotate

# Margins in ps: a path that had at least this slack keeps it, and one that had less keeps
# what it had.
set setup_margin 20.0
set hold_margin 10.0
# Setup slack that a cell's worst path needs before its swap, by the kind of swap: the RVT
# flip-flop's clock to output is about 25 ps slower at SS, a logic cell's step about 5 ps.
set passes {
  {flops L R 60.0}
  {logic SL L 40.0}
  {logic L R 60.0}
}

set block [ord::get_db_block]
set db [ord::get_db]

# The scan flip-flops are barred from the repairs, and their RVT twins are placed here on purpose
# as the scan swap places the LVT ones.
proc vt_twin {master from to} {
  if {![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
  if {$twin eq "NULL" || ([flow_barred [$twin getName]] && ![string match SDFH* $base])} {
    return NULL
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

# The database escapes brackets in instance names and the timer does not, so both are compared
# without the escapes.
proc vt_name {inst} {
  string map {\\ {}} [$inst getName]
}

# CELLS THAT KEEP THEIR THRESHOLD
# The clock network (every cell that drives a clock net, the gates and the tree), fill, taps and
# spares, and the cells between the ports and the first or last registers, with those registers.
set kept [dict create]
foreach inst [$block getInsts] {
  set name [vt_name $inst]
  set master [[$inst getMaster] getName]
  # Only plain logic and registers move: taps, ties and fill keep the masters that the top's
  # own rows use, since the top's well check knows only those.
  if {[string match spare_* $name] || [$inst isDoNotTouch] || [string match ICG* $master]
      || [[$inst getMaster] getType] ne "CORE"} {
    dict set kept $name 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      dict set kept $name 1
    }
  }
}
# The scan ports reach every register in shift mode only, and the clocks are traced above.
set data_inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_*]
foreach cell [concat [get_fanout -flat -only_cells -from [get_ports $data_inputs]] \
                [get_fanin -flat -only_cells -to [all_outputs]]] {
  set name [get_full_name $cell]
  if {$name ne ""} {
    dict set kept $name 1
  }
}
# Every cell that drives a pin of the clock network, through the gates to the registers' clock pins.
foreach pin [get_fanout -flat -trace_arcs all -from [get_ports {clk_core smp_clk}]] {
  if {[get_property $pin direction] eq "output"} {
    dict set kept [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "recovery: [dict size $kept] cells keep their threshold"

# The worst setup slack of any path through the cell; none for a cell with no timed pin.
proc vt_cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance [vt_name $inst]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack at the slow corner of each endpoint, and hold at the fast corners.
proc vt_endpoint_slacks {scene side} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  return $slacks
}

# The swapped cells on and beside every path whose slack fell under its floor. A path with no
# swapped cell moves only by the clock pins' load, which is smaller on RVT flip-flops, and may
# lose up to clock_tolerance ps but not go below zero; one that loses more stops the stage.
set clock_tolerance 2.0
proc vt_failing_cells {scene side before margin swapped} {
  set cells [dict create]
  set count 0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 4] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set floor $margin
    if {[dict exists $before $endpoint]} {
      set floor [expr {min($margin, [dict get $before $endpoint])}]
    }
    if {$slack >= $floor - 0.05} {
      continue
    }
    # A swapped load beside the path changes the delay of the net that it hangs on too.
    set on_path {}
    foreach point [get_property $path points] {
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_property $point pin]]] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $swapped $name]} {
          lappend on_path $name
        }
      }
    }
    if {$on_path eq ""} {
      if {$slack >= $floor - $::clock_tolerance && $slack >= 0.0} {
        continue
      }
      # Else the swaps anywhere in the endpoint's fan-in cone go back.
      foreach cell [get_fanin -flat -only_cells -to [get_property $path endpoint]] {
        set name [get_full_name $cell]
        if {[dict exists $swapped $name]} {
          lappend on_path $name
        }
      }
      if {$on_path eq ""} {
        flow_check_fail "recovery: $scene $side path to $endpoint at $slack ps, under $floor ps with no swap in its cone"
      }
    }
    incr count
    foreach name $on_path {
      dict set cells $name 1
    }
  }
  list $count [dict keys $cells]
}

set hold_scenes [concat fast [expr {[info exists ::flow_shift_scenes] ? "shift_fast" : ""}]]
lassign [flow_slack slow max] setup_start
lassign [flow_slack fast min] hold_start
puts "recovery: setup slow worst $setup_start ps, hold fast worst $hold_start ps before"

set report {}
foreach pass $passes {
  lassign $pass kind from to needed
  # Each pass is judged against the timing that the one before left.
  set setup_before [vt_endpoint_slacks slow max]
  set hold_before [dict create]
  foreach scene $hold_scenes {
    dict set hold_before $scene [vt_endpoint_slacks $scene min]
  }
  set swapped [dict create]
  foreach inst [$block getInsts] {
    set name [vt_name $inst]
    if {[dict exists $kept $name]} {
      continue
    }
    set master [$inst getMaster]
    set is_flop [regexp {^SDFH} [$master getName]]
    if {($kind eq "flops") != $is_flop} {
      continue
    }
    set twin [vt_twin $master $from $to]
    if {$twin eq "NULL"} {
      continue
    }
    set slack [vt_cell_slack $inst]
    if {$slack < $needed || $slack >= 1e9} {
      continue
    }
    dict set swapped $name [list [$inst getName] [$master getName]]
    $inst swapMaster $twin
  }
  vt_annotate
  set first [dict size $swapped]
  # Take back the swaps on failing paths until none fails.
  for {set round 1} {$round <= 20} {incr round} {
    set back {}
    lassign [vt_failing_cells slow max $setup_before $setup_margin $swapped] failing cells
    set back [concat $back $cells]
    set paths $failing
    foreach scene $hold_scenes {
      lassign [vt_failing_cells $scene min [dict get $hold_before $scene] $hold_margin $swapped] failing cells
      set back [concat $back $cells]
      incr paths $failing
    }
    if {$paths == 0} {
      break
    }
    set undone 0
    foreach name $back {
      if {[dict exists $swapped $name]} {
        lassign [dict get $swapped $name] raw_name master_name
        [$block findInst $raw_name] swapMaster [$db findMaster $master_name]
        dict unset swapped $name
        incr undone
      }
    }
    vt_annotate
    puts "recovery: $kind $from to $to round $round: $paths failing paths, $undone swaps taken back"
  }
  if {$paths != 0} {
    flow_check_fail "recovery: $kind $from to $to still fails after 20 rounds"
  }
  lappend report [format "%s %s to %s: %d of %d swaps kept" $kind $from $to [dict size $swapped] $first]
  puts "recovery: $kind $from to $to: [dict size $swapped] of $first swaps kept"
}

# A test case may break the result here, so that the check below is seen to stop the stage.
if {[info exists ::env(FAULT_TCL)] && $::env(FAULT_TCL) ne ""} {
  source $::env(FAULT_TCL)
}

# The worst slacks stay within the clock pins' tolerance of where they were.
lassign [flow_slack slow max] setup_end
lassign [flow_slack fast min] hold_end
puts "recovery: setup slow worst $setup_end ps, hold fast worst $hold_end ps after"
if {$setup_end < min($setup_start, $setup_margin) - $clock_tolerance
    || $hold_end < min($hold_start, $hold_margin) - $clock_tolerance} {
  flow_check_fail "recovery: worst slacks $setup_end and $hold_end ps, from $setup_start and $hold_start ps"
}

# The slew and load limits hold as before.
set slew_faults [sta::max_slew_violation_count]
set cap_faults [sta::max_capacitance_violation_count]
if {$slew_faults > 0 || $cap_faults > 0} {
  flow_check_fail "recovery: $slew_faults slew and $cap_faults load faults after the swaps"
}

# RESULTS
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
flow_stage_report $stage_dir recovery
set channel [open $stage_dir/recovery.figures.rpt a]
foreach line $report {
  puts $channel $line
}
close $channel
