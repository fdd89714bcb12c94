set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_report.tcl
source flow/eco_common.tcl
set layers [dict get {zomba_lane {M2-M6 M4-M6} zomba_fe {M2-M7 M4-M7}} $design]
set_routing_layers -signal [lindex $layers 0] -clock [lindex $layers 1]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
# A change list in eco/ finds its cells and nets through registers, ports and spare kinds, so
# that it holds on any build of the same base.
# Names are compared without the escapes that the database keeps in bus indices.
proc eco_instance {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return [$inst getName]
    }
  }
  flow_check_fail "no cell $name"
}

# A register goes by its RTL name, which synthesis extends with a type suffix ($_DFF_P_).
proc eco_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set cell [$inst getName]
    if {($cell eq $name || [string first "$name\$" $cell] == 0) && [[$inst getMaster] isSequential]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    flow_check_fail "[llength $found] registers named $name: $found"
  }
  return [lindex $found 0]
}

proc eco_term {cell pin} {
  set inst [$::block findInst $cell]
  set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  if {$term eq "NULL"} {
    flow_check_fail "no pin $cell/$pin"
  }
  return $term
}

proc eco_net {cell pin} {
  set net [[eco_term $cell $pin] getNet]
  if {$net eq "NULL"} {
    flow_check_fail "$cell/$pin is open"
  }
  return [$net getName]
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    flow_check_fail "no signal net $name"
  }
  return $net
}

proc eco_driver {name} {
  set drivers [lmap term [[eco_find_net $name] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
  if {[llength $drivers] != 1} {
    flow_check_fail "$name has [llength $drivers] cell drivers, not one"
  }
  return [lindex $drivers 0]
}

proc eco_inputs {inst} {
  lmap term [$inst getITerms] {
    expr {[$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK" ? $term : [continue]}
  }
}

# The net into the buffer that drives an output port.
proc eco_port_input {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_check_fail "no port $port"
  }
  set buffer [[eco_driver [[$bterm getNet] getName]] getInst]
  set inputs [eco_inputs $buffer]
  if {[llength $inputs] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    flow_check_fail "$port is not driven by a buffer"
  }
  return [[[lindex $inputs 0] getNet] getName]
}

# The pin that starts a register's path to an output port: the path runs from the register's
# output through buffers and inverters alone to the port's buffer.
proc eco_port_path {port register} {
  set name [eco_port_input $port]
  set load {}
  while {1} {
    set driver [eco_driver $name]
    set inst [$driver getInst]
    if {[$inst getName] eq $register} {
      if {$load eq ""} {
        flow_check_fail "$register drives the buffer of $port itself"
      }
      return $load
    }
    set inputs [eco_inputs $inst]
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      flow_check_fail "the path from $register to $port passes [$inst getName], not a buffer or inverter"
    }
    set load [list [$inst getName] [[[lindex $inputs 0] getMTerm] getName]]
    set name [[[lindex $inputs 0] getNet] getName]
  }
}

# The clock net above the tree's buffers: a clock gate's output or the clock port's net.
proc eco_clock_root {name} {
  while {1} {
    set net [eco_find_net $name]
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $drivers] != 1} {
      return $name
    }
    set inst [[lindex $drivers 0] getInst]
    set inputs [eco_inputs $inst]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return $name
    }
    set name [[[lindex $inputs 0] getNet] getName]
  }
}

# SPARES
# A spare is free while each of its inputs lies on a tie net and its output is open. The
# nearest free one of the kind is taken, measured from the centre of the cells it will serve;
# a flip-flop must also hang on the given clock root.
set ::eco_taken {}

proc eco_centre {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set box [[$::block findInst $cell] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}

proc eco_is_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc eco_free {inst} {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
      continue
    }
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 0
    }
    if {[$term isInputSignal] && [$mterm getSigType] ne "CLOCK" && ![eco_is_tie [$term getNet]]} {
      return 0
    }
  }
  return 1
}

proc eco_spare {kind near {clock_root ""}} {
  lassign [eco_centre $near] x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set cell [$inst getName]
    if {![regexp "^spare_\[a-z0-9\]+_${kind}_\[0-9\]+\$" $cell] || $cell in $::eco_taken || ![eco_free $inst]} {
      continue
    }
    if {$clock_root ne ""} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || [eco_clock_root [$clock getName]] ne $clock_root} {
        continue
      }
    }
    lassign [eco_centre [list $cell]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_check_fail "no free spare $kind[expr {$clock_root eq {} ? {} : " on $clock_root"}]"
  }
  lappend ::eco_taken $best
  lappend ::eco_log [format "spare %s, %.1f um from its loads" $best [expr {$best_distance / $::dbu}]]
  return $best
}

# EDITS
# Spares, their tie nets and the clock nets are dont_touch, which refuses every connection
# (ODB-0369, ODB-0370), so it is lifted for an edit and set again after it.
set ::eco_log {}

proc eco_untouched {objects script} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  uplevel 1 $script
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    flow_check_fail "net $name exists already"
  }
  odb::dbNet_create $::block $name
  return $name
}

proc eco_connect {cell pin name} {
  set term [eco_term $cell $pin]
  set net [expr {[$::block findNet $name] eq "NULL" ? [$::block findNet [eco_new_net $name]] : [eco_find_net $name]}]
  set old [$term getNet]
  eco_untouched [list [$term getInst] $old $net] {
    $term disconnect
    $term connect $net
  }
  lappend ::eco_log "connect $cell/$pin: [expr {$old eq {NULL} ? {open} : [$old getName]}] -> $name"
}

# The cell takes over the net from its driver, whose output is left open.
proc eco_drive {name cell pin} {
  set old [eco_driver $name]
  set old_name [[$old getInst] getName]/[[$old getMTerm] getName]
  eco_untouched [list [$old getInst] [eco_find_net $name]] {
    $old disconnect
  }
  eco_connect $cell $pin $name
  lappend ::eco_log "open $old_name"
}

# Every load of the net moves to a new net.
proc eco_move_loads {name new_name} {
  foreach term [[eco_find_net $name] getITerms] {
    if {[$term isInputSignal]} {
      eco_connect [[$term getInst] getName] [[$term getMTerm] getName] $new_name
    }
  }
}

# MOVED CELL
# For the frozen check's test only: a cell trades places with the fill cell on its right, which
# must be exactly as wide as the shift, so that the placement stays legal. The first logic cell
# off the changed and clock nets that has such a neighbour is taken, so that the test holds on a
# rebuilt lane.
set ::eco_moved {}

proc eco_test_move {sites changed_nets} {
  set shift [expr {$sites * [[[lindex [$::block getRows] 0] getSite] getWidth]}]
  set fillers [dict create]
  foreach inst [$::block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] && [[$inst getMaster] getWidth] == $shift} {
      dict set fillers [$inst getLocation] $inst
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential] ||
        [string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set related 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ([$net getName] in $changed_nets || [$net getSigType] eq "CLOCK")} {
        set related 1
      }
    }
    lassign [$inst getLocation] x y
    set right [list [expr {$x + [[$inst getMaster] getWidth]}] $y]
    if {!$related && [dict exists $fillers $right]} {
      set filler [dict get $fillers $right]
      $filler setLocation $x $y
      $inst setLocation [expr {$x + $shift}] $y
      set ::eco_moved [list [$inst getName] [$filler getName]]
      return
    }
  }
  flow_check_fail "no cell to move with a fill cell [expr {double($shift) / $::dbu}] um wide on its right"
}

# CHANGE
# The change list edits the start's connections; new cells and moves are refused below.
foreach corner $corners {
  read_spef -corner $corner $::env(PARASITICS_DIR)/$corner.spef
}
set cells_before [eco_cells $block]
set pins_before [eco_pins $block]
global_route -start_incremental
set metal_eco_report {}
source $::env(ECO_CHANGES)

set cells_after [eco_cells $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
  flow_check_fail "the change added or removed cells"
}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || ([dict get $cells_before $name] ne $cell && $name ni $::eco_moved)} {
    flow_check_fail "the change moved, resized or renamed $name"
  }
}

# ROUTING OF CHANGED NETS
# A pin without an access point stops the router (DRT-1231), also on nets that the change did
# not touch. The wires of those nets are destroyed too and the route is run again.
set pins_after [eco_pins $block]
set touched [lsort [dict keys [dict filter $pins_after script {name pins} {
  expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}}]]]
utl::teeStringBegin
set failed [catch {eco_route $block $cells_before $pins_before $stage_dir/drc.rpt} message]
set route_log [utl::teeStringEnd]
for {set round 1} {$failed && $round <= 3} {incr round} {
  set access_nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) } $route_log] {
    set term [$block findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      dict set access_nets [[$term getNet] getName] [$term getNet]
    }
  }
  if {[dict size $access_nets] == 0} {
    flow_check_fail "detailed route: $message"
  }
  puts "metal eco: round $round, [dict size $access_nets] nets with pins without access routed again"
  dict for {name access_net} $access_nets {
    if {[$access_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$access_net getWire]
    }
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $stage_dir/drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
}
if {$failed} {
  flow_check_fail "detailed route: $message"
}

# CHECKS
check_placement -verbose
flow_check_supplies
set violations [layout_route_violations $stage_dir/drc_check.rpt]
set faults [layout_wiring_faults]
if {$violations > 0 || $faults > 0} {
  flow_check_fail "$violations router violations and $faults wiring faults after the change"
}

# RESULTS
# Written before the extraction, which drops the router's patches.
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
write_sdc $stage_dir/$design.sdc

# PARASITICS AND TIMING
foreach corner $corners {
  define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stage_dir/$corner.spef
}
flow_add_shift_mode
foreach corner $corners {
  read_spef -corner $corner $stage_dir/$corner.spef
  if {[info exists ::flow_shift_scenes]} {
    read_spef -corner shift_$corner $stage_dir/$corner.spef
  }
}
flow_stage_report $stage_dir metal_eco

# The change's own paths: every output pin that the change list drives.
set changed_pins {}
foreach name $touched {
  set net [$block findNet $name]
  foreach term [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[$term isOutputSignal] && [[$term getInst] getName] in $::eco_taken} {
      lappend changed_pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $changed_pins] > 0} {
  report_checks -path_delay max -scenes slow -through [get_pins $changed_pins] -group_path_count 5 \
    -format full_clock_expanded > $stage_dir/metal_eco.change_setup.rpt
  report_checks -path_delay min -scenes fast -through [get_pins $changed_pins] -group_path_count 5 \
    -format full_clock_expanded > $stage_dir/metal_eco.change_hold.rpt
}

set lines $::eco_log
lappend lines "moved cells: [expr {[llength $::eco_moved] ? [join $::eco_moved {, }] : {none}}]"
lappend lines "nets with new connections: [join $touched {, }]"
lappend lines "drc $violations wiring_faults $faults"
set channel [open $stage_dir/metal_eco.figures.rpt a]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
