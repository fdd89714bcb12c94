set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_report.tcl
source flow/eco_common.tcl
set layers [dict get {zomba_lane {M2-M6 M4-M6} zomba_fe {M2-M7 M4-M7}} $design]
set_routing_layers -signal [lindex $layers 0] -clock [lindex $layers 1]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGE LIST
# The list sets metal_eco: net, spares (two inverters), loads (INST/PIN, all the net's cell
# loads if empty) and, for a test only, move {cell NAME sites N}.
source $::env(ECO_CHANGES)
set net [$block findNet [dict get $metal_eco net]]
if {$net eq "NULL" || [$net isSpecial]} {
  flow_check_fail "no signal net [dict get $metal_eco net]"
}
set net_name [$net getName]

proc metal_eco_pin {inst io_type} {
  set found {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io_type} {
      lappend found $term
    }
  }
  if {[llength $found] != 1} {
    flow_check_fail "[$inst getName] has [llength $found] $io_type pins, not one"
  }
  return [lindex $found 0]
}

proc metal_eco_term_name {term} {
  string cat [[$term getInst] getName] / [[$term getMTerm] getName]
}

proc metal_eco_point {term} {
  set box [[$term getInst] getBBox]
  format "(%.2f, %.2f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# SPARES
# Each must be an unused inverter: its input on a tie-low net and its output open.
set spares {}
foreach name [dict get $metal_eco spares] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match INV* [[$inst getMaster] getName]]} {
    flow_check_fail "$name is not an inverter of the layout"
  }
  set input [metal_eco_pin $inst INPUT]
  set output [metal_eco_pin $inst OUTPUT]
  set tie [$input getNet]
  set tie_drivers [lmap term [expr {$tie eq "NULL" ? {} : [$tie getITerms]}] {
    expr {[$term isOutputSignal] ? [[$term getMTerm] getMaster] : [continue]}}]
  if {[llength $tie_drivers] != 1 || ![string match TIELO* [[lindex $tie_drivers 0] getName]]} {
    flow_check_fail "$name is in use: its input is not on a tie-low net"
  }
  if {[$output getNet] ne "NULL"} {
    flow_check_fail "$name is in use: its output is on [[$output getNet] getName]"
  }
  lappend spares [dict create inst $inst input $input output $output tie $tie]
}
if {[llength $spares] != 2} {
  flow_check_fail "[llength $spares] spare inverters, not two"
}

# LOADS
set drivers [lmap term [$net getITerms] {
  expr {[$term isOutputSignal] ? [metal_eco_term_name $term] : [continue]}}]
foreach port [$net getBTerms] {
  if {[$port getIoType] eq "INPUT"} {
    lappend drivers [$port getName]
  }
}
if {[llength $drivers] != 1} {
  flow_check_fail "$net_name has [llength $drivers] drivers, not one"
}
set loads {}
if {[llength [dict get $metal_eco loads]] == 0} {
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
} else {
  foreach name [dict get $metal_eco loads] {
    set term [$block findITerm $name]
    if {$term eq "NULL" || [$term getNet] ne $net || ![$term isInputSignal]} {
      flow_check_fail "$name is no load of $net_name"
    }
    lappend loads $term
  }
}
set load_names [lmap term $loads {metal_eco_term_name $term}]

# TIMING BEFORE
# Slack through the loads, with the start's parasitics.
foreach corner $corners {
  read_spef -corner $corner $::env(PARASITICS_DIR)/$corner.spef
}

proc metal_eco_slack {pins corner side} {
  set worst none
  foreach path [find_timing_paths -path_delay $side -scenes $corner -through [get_pins $pins] \
                  -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set before [list [metal_eco_slack $load_names slow max] [metal_eco_slack $load_names fast min]]
puts "metal eco: $net_name before the change, setup slow [lindex $before 0] ps, hold fast [lindex $before 1] ps"

# CHANGE
# The spares and their tie nets are dont_touch, which refuses every connection (ODB-0369,
# ODB-0370), so it is lifted for the change and set again after it.
set cells_before [eco_cells $block]
set pins_before [eco_pins $block]
global_route -start_incremental

set kept {}
foreach object [concat [lmap spare $spares {dict get $spare inst}] [lmap spare $spares {dict get $spare tie}] \
                  [lmap term $loads {$term getInst}] [list $net]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend kept $object
  }
}

lassign $spares first second
set first_name [[dict get $first inst] getName]
set second_name [[dict get $second inst] getName]
set middle [odb::dbNet_create $block ${first_name}_out]
set out [odb::dbNet_create $block ${second_name}_out]
if {$middle eq "NULL" || $out eq "NULL"} {
  flow_check_fail "the nets ${first_name}_out and ${second_name}_out exist already"
}
foreach spare $spares {
  [dict get $spare input] disconnect
}
foreach term $loads {
  $term disconnect
  $term connect $out
}
[dict get $first input] connect $net
[dict get $first output] connect $middle
[dict get $second input] connect $middle
[dict get $second output] connect $out
foreach object $kept {
  $object setDoNotTouch 1
}

# MOVED CELL
# For the frozen check's test only: a cell trades places with the fill cell on its right, which
# must be exactly as wide as the shift, so that the placement stays legal. Without a name, the
# first logic cell off the changed and clock nets that has such a neighbour is taken, so that the
# test holds on a rebuilt lane.
set moved {}
if {[dict exists $metal_eco move]} {
  set move [dict get $metal_eco move]
  set shift [expr {[dict get $move sites] * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] && [[$inst getMaster] getWidth] == $shift} {
      dict set fillers [$inst getLocation] $inst
    }
  }
  set changed_nets [list $net $middle $out {*}[lmap spare $spares {dict get $spare tie}]]
  if {[dict exists $move cell]} {
    set candidates [list [$block findInst [dict get $move cell]]]
  } else {
    set candidates [$block getInsts]
  }
  set cell NULL
  foreach inst $candidates {
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential] ||
        [string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set related 0
    foreach term [$inst getITerms] {
      set item [$term getNet]
      if {$item ne "NULL" && ($item in $changed_nets || [$item getSigType] eq "CLOCK")} {
        set related 1
      }
    }
    if {$related} {
      continue
    }
    lassign [$inst getLocation] x y
    set right [list [expr {$x + [[$inst getMaster] getWidth]}] $y]
    if {[dict exists $fillers $right]} {
      set cell $inst
      set filler [dict get $fillers $right]
      break
    }
  }
  if {$cell eq "NULL"} {
    flow_check_fail "no cell to move with a fill cell [expr {double($shift) / $dbu}] um wide on its right"
  }
  $filler setLocation $x $y
  $cell setLocation [expr {$x + $shift}] $y
  set moved [list [$cell getName] [$filler getName]]
}

# WIRES OF CHANGED NETS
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
set after [list [metal_eco_slack $load_names slow max] [metal_eco_slack $load_names fast min]]
set through [list [metal_eco_term_name [dict get $first output]] [metal_eco_term_name [dict get $second output]]]
report_checks -path_delay max -scenes slow -through [get_pins $through] -format full_clock_expanded \
  > $stage_dir/metal_eco.change_setup.rpt
report_checks -path_delay min -scenes fast -through [get_pins $through] -format full_clock_expanded \
  > $stage_dir/metal_eco.change_hold.rpt

set lines {}
lappend lines "change: $net_name from [lindex $drivers 0] through $first_name\
  [metal_eco_point [dict get $first output]] and $second_name [metal_eco_point [dict get $second output]]\
  to [llength $loads] loads: [join $load_names {, }]"
lappend lines "load points: [join [lmap term $loads {metal_eco_point $term}] {, }]"
lappend lines "moved cells: [expr {[llength $moved] ? [join $moved {, }] : {none}}]"
lappend lines "nets with new connections: [join $touched {, }]"
lappend lines [format "through the change: setup slow %.1f ps before, %.1f ps after; hold fast %.1f ps before,\
  %.1f ps after" [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
lappend lines "drc $violations wiring_faults $faults"
set channel [open $stage_dir/metal_eco.figures.rpt a]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
