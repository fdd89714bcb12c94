proc flow_check_fail {message} {
  puts "CHECK FAILED: $message"
  error "check failed: $message"
}

# CONSTRAINTS THAT MATCH NOTHING
# Object queries are wrapped while the constraints are read, so that a pattern which finds
# nothing is recorded instead of being dropped with a warning.
proc flow_watch_queries {} {
  set ::flow_empty_queries {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::flow_plain_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set result [::flow_plain_COMMAND -quiet {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::flow_empty_queries "COMMAND $args"
      }
      return $result
    }]
  }
}

proc flow_unwatch_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::flow_plain_$command ::$command
  }
}

proc flow_check_constraints_matched {} {
  if {[llength $::flow_empty_queries] > 0} {
    flow_check_fail "constraints that match nothing: [join $::flow_empty_queries {; }]"
  }
  puts "check: every constraint query matches"
}

# UNCONSTRAINED ENDPOINTS
proc flow_check_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set channel [open $report]
  set findings [regexp -all -inline -line {^Warning: There (?:is|are) .*$} [read $channel]]
  close $channel
  if {[llength $findings] > 0} {
    flow_check_fail "timing setup, see $report: [lindex $findings 0]"
  }
  puts "check: every endpoint is constrained and every register clocked"
}

# MACROS
# A macro must be placed inside the core, on the manufacturing grid, in an allowed
# orientation, clear of every other macro, and a hardened block must keep its distance
# from the other macros.
proc flow_check_macros {allowed_orients block_master keep_out_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  if {$grid == 0} {
    set grid 1
  }
  set core [$block getCoreArea]
  set dbu [$tech getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      flow_check_fail "macro $name is not placed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_check_fail "macro $name lies outside the core"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
      flow_check_fail "macro $name is off the manufacturing grid"
    }
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {[dict exists $allowed_orients $master] && $orient ni [dict get $allowed_orients $master]} {
      flow_check_fail "macro $name ($master) has orientation $orient"
    }
  }
  set keep_out [expr {round($keep_out_um * $dbu)}]
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    set box1 [$first getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [lindex $macros $j]
      set box2 [$second getBBox]
      set gap_x [expr {max([$box2 xMin] - [$box1 xMax], [$box1 xMin] - [$box2 xMax])}]
      set gap_y [expr {max([$box2 yMin] - [$box1 yMax], [$box1 yMin] - [$box2 yMax])}]
      set gap [expr {max($gap_x, $gap_y)}]
      if {$gap < 0} {
        flow_check_fail "macros [$first getName] and [$second getName] overlap"
      }
      set blocks [expr {([[$first getMaster] getName] eq $block_master) + ([[$second getMaster] getName] eq $block_master)}]
      if {$blocks == 1 && $gap < $keep_out} {
        flow_check_fail "[$first getName] and [$second getName] are [expr {double($gap) / $dbu}] um apart"
      }
    }
  }
  puts "check: [llength $macros] macros placed legally"
}

# SUPPLIES
proc flow_check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_check_fail "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_check_fail "supply grid of $net: $message"
    }
  }
  puts "check: every supply pin is connected and the grid is whole"
}

# SCAN ENABLE TREE
# scan_en is held by case analysis in the flow's constraints, so the electrical checks skip its
# tree. The case is lifted for a moment to read the slew at every scan enable pin.
proc flow_check_scan_enable {max_fanout max_slew} {
  set block [ord::get_db_block]
  set nets [list [$block findNet scan_en]]
  set buffers 0
  set sinks 0
  set worst 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    if {$loads > $max_fanout} {
      flow_check_fail "scan enable net [$net getName] drives $loads pins, more than $max_fanout"
    }
    set worst [expr {max($worst, $loads)}]
  }
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  set worst_slew 0
  foreach pin [get_pins -hierarchical */SE] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {$worst_slew > $max_slew} {
    flow_check_fail "scan enable slew [format %.0f $worst_slew] at $worst_pin, more than $max_slew"
  }
  puts "check: scan_en reaches $sinks pins through $buffers buffers, at most $worst on a net,\
    slew at most [format %.0f $worst_slew]"
}

# BARRED CELLS
# set_dont_use keeps the repairs off the flow's dont-use list, but not a master that a stage
# names itself, such as a spare, a lockup latch or a delay cell of the clock tree.
proc flow_barred {master} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc flow_check_usable {masters} {
  set barred [lmap master $masters {expr {[flow_barred $master] ? $master : [continue]}}]
  if {[llength $barred] > 0} {
    flow_check_fail "masters on the dont-use list: $barred"
  }
}
