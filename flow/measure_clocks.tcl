source $::env(CHECK_HOOKS)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)/$corner
file mkdir $out_dir

# INPUTS
# A file that was asked for and is missing stops the run: routed data is never replaced by
# placed or synthesized data behind the caller's back.
foreach level {TOP LANE} {
  set data $::env(${level}_DATA)
  if {$data ni {routed placed synth}} {
    error "${level}_DATA is '$data', not routed, placed or synth"
  }
  if {![file exists $::env(${level}_NETLIST)]} {
    error "$data netlist missing for [string tolower $level]: $::env(${level}_NETLIST)"
  }
  if {$data eq "synth"} {
    if {$::env(${level}_SPEF) ne ""} {
      error "a synthesized [string tolower $level] netlist has no parasitics"
    }
  } elseif {![file exists $::env(${level}_SPEF)]} {
    error "$data parasitics missing for [string tolower $level]: $::env(${level}_SPEF)"
  }
}

# DESIGN, FLAT ACROSS THE LANES
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier zomba_fe
layout_single_input_delays

# CONSTRAINTS
# The port budgets follow the tree only once both levels have one.
if {$::env(TOP_DATA) eq "routed" && $::env(LANE_DATA) eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# The link gives each lane copy after the first a module of its own (zomba_lane_u_lane_1 and on).
set lanes [get_cells -filter "ref_name =~ zomba_lane*"]
if {[llength $lanes] != 8} {
  error "[llength $lanes] lane instances, not 8"
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

set channel [open $out_dir/data.txt w]
puts $channel "top $::env(TOP_DATA), lane $::env(LANE_DATA)"
close $channel

# CLOCK SINKS
# Every clk_core register in the top and in each lane, and the macro clock pins. Latencies
# are the rising arrivals at the pin with the SDC's derates, late and early.
set macro_clock_pins {fakeram7_256x32 {clk} fakeregfile_32x46 {rclk wclk}}
set register_pin {}
set sinks [open $out_dir/sinks.csv w]
puts $sinks "pin,kind,block,late_ps,early_ps"
foreach pin [all_registers -clock clk_core -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[dict exists $macro_clock_pins $master] || [string match ICG* $master]} {
    continue
  }
  set name [get_full_name $pin]
  set block [expr {[regexp {^(u_lane_\d+)/} $name -> lane_name] ? $lane_name : "top"}]
  dict set register_pin [get_full_name $cell] $pin
  puts $sinks "$name,register,$block,[get_property $pin arrival_max_rise],[get_property $pin arrival_min_rise]"
}
set macros {}
dict for {master clock_pins} $macro_clock_pins {
  foreach cell [get_cells -filter "ref_name == $master"] {
    lappend macros $cell
    foreach clock_pin $clock_pins {
      set pin [get_pins -of_objects $cell -filter "name == $clock_pin"]
      puts $sinks "[get_full_name $pin],macro,top,[get_property $pin arrival_max_rise],[get_property $pin arrival_min_rise]"
    }
  }
}
close $sinks

# REGISTERS THAT EXCHANGE DATA WITH EACH MACRO
# A macro's offset counts against the clk_core registers that launch into its inputs and
# capture from its outputs.
set partners [open $out_dir/partners.csv w]
set partner_mean {}
puts $partners "macro,inputs,launching,outputs,capturing,launch_late_ps,capture_late_ps"
foreach cell $macros {
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
    set start_name [get_full_name $start]
    if {[dict exists $register_pin $start_name]} {
      lappend launch [get_property [dict get $register_pin $start_name] arrival_max_rise]
    }
  }
  # get_fanout stops at the lane boundary, so the capturing registers come from timing paths.
  set capture {}
  foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 4096 \
                  -endpoint_path_count 1] {
    set end_name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {[dict exists $register_pin $end_name]} {
      lappend capture [get_property [dict get $register_pin $end_name] arrival_max_rise]
    }
  }
  puts $partners "[get_full_name $cell],[llength $inputs],[llength $launch],[llength $outputs],[llength $capture],[join $launch { }],[join $capture { }]"
  set latencies [concat $launch $capture]
  if {[llength $latencies] > 0} {
    dict set partner_mean [get_full_name $cell] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  }
}
close $partners

# FLAT TIMING IN MODE FUNC
set summary [open $out_dir/timing.txt w]
puts $summary "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"

# Paths across the lane boundary, worst first.
set boundary [get_pins [lmap lane $lanes {string cat [get_full_name $lane] /*}]]
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -through $boundary -path_delay $delay -sort_by_slack \
                  -group_path_count 5 -endpoint_path_count 1] {
    puts $summary "boundary_$check [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
  report_checks -through $boundary -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded > $out_dir/boundary_$check.rpt
}
puts $summary "end"
close $summary

# PATHS THAT THE MACRO OFFSETS SERVE
# Worst setup paths launched at each group's clock pins and worst hold paths captured there,
# timed as built and again with every macro clock pin moved to the mean late arrival of its
# partner registers. A failure here leaves served_paths.csv unwritten and its reason in
# served_paths.error, so the clock checks above still run.
file delete $out_dir/served_paths.csv $out_dir/served_paths.error
if {[catch {
  set served {}
  dict for {master clock_pins} $macro_clock_pins {
    set cells [get_cells -filter "ref_name == $master"]
    set inputs [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
    foreach clock_pin $clock_pins {
      set group $master/$clock_pin
      set group_pins [lmap pin [get_pins -of_objects $cells -filter "name == $clock_pin"] {get_full_name $pin}]

      set found {}
      foreach path [find_timing_paths -from [get_pins $group_pins] -path_delay max -sort_by_slack \
                      -group_path_count 5 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set launch_pin [get_full_name [get_cells -of_objects $start]]/$clock_pin
        if {$launch_pin ni $group_pins || [get_property $start direction] ne "output"} {
          error "$group setup path starts at [get_full_name $start], not at a macro output"
        }
        lappend found [list [get_property $path slack] $start [get_property $path endpoint] $launch_pin]
      }
      foreach item [lrange [lsort -real -index 0 $found] 0 4] {
        lappend served [list $group setup max {*}$item]
      }

      set found {}
      foreach path [find_timing_paths -to $inputs -path_delay min -sort_by_slack \
                      -group_path_count 4096 -endpoint_path_count 1] {
        set capture_pin [get_full_name [get_property $path endpoint_clock_pin]]
        if {$capture_pin in $group_pins} {
          lappend found [list [get_property $path slack] [get_property $path startpoint] \
                           [get_property $path endpoint] $capture_pin]
        }
      }
      foreach item [lrange [lsort -real -index 0 $found] 0 4] {
        lappend served [list $group hold min {*}$item]
      }
    }
  }

  # Offsets out
  # Clock latency on a sink pin is ignored under propagated clocks, so each pin is moved by an
  # assigned delay on the net that feeds it. The timer derates that delay like any wire, so
  # the gain is read back after a first setting and the delay set again. The timer also takes
  # the larger of a min and a max assigned delay as late, so one value serves both: the late
  # arrival, which these paths use, lands on the mean, and the early arrival moves about 0.9
  # times as far.
  set moves {}
  foreach cell $macros {
    set name [get_full_name $cell]
    if {![dict exists $partner_mean $name]} {
      error "$name has no partner registers"
    }
    foreach clock_pin [dict get $macro_clock_pins [get_property $cell ref_name]] {
      set pin [get_pins -of_objects $cell -filter "name == $clock_pin"]
      set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        error "[get_full_name $pin] has [llength $drivers] clock drivers, not 1"
      }
      dict set moves [get_full_name $pin] [list $pin $drivers [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] [dict get $partner_mean $name] [get_property $drivers arrival_max_rise]]
    }
  }
  dict for {name move} $moves {
    lassign $move pin driver late early target driver_late
    set_assigned_delay -net -from $driver -to $pin [expr {$target - $driver_late}]
  }
  set gains {}
  dict for {name move} $moves {
    lassign $move pin driver late early target driver_late
    dict set gains $name [expr {([get_property $pin arrival_max_rise] - $driver_late) / ($target - $driver_late)}]
  }
  dict for {name move} $moves {
    lassign $move pin driver late early target driver_late
    set_assigned_delay -net -from $driver -to $pin [expr {($target - $driver_late) / [dict get $gains $name]}]
  }
  dict for {name move} $moves {
    lassign $move pin driver late early target
    set moved_late [get_property $pin arrival_max_rise]
    puts "served paths: $name late $late to $moved_late ps (target $target), early $early to [get_property $pin arrival_min_rise] ps"
    if {abs($moved_late - $target) > 0.5} {
      error "$name moved to $moved_late ps, not $target ps"
    }
  }

  # Same paths without the offsets
  set rows {}
  set rank 0
  set last_kind ""
  foreach item $served {
    lassign $item group check delay slack start end clock_pin
    if {"$group $check" ne $last_kind} {
      set rank 0
      set last_kind "$group $check"
    }
    incr rank
    set paths [find_timing_paths -through $start -to $end -path_delay $delay -group_path_count 1 \
                 -endpoint_path_count 1]
    if {[llength $paths] != 1} {
      error "[get_full_name $start] to [get_full_name $end]: [llength $paths] paths once moved"
    }
    lassign [dict get $moves $clock_pin] pin driver late early target
    lappend rows [join [list $corner $group $check $rank [get_full_name $start] [get_full_name $end] $clock_pin \
                          [format %.2f [expr {$target - $late}]] [format %.2f $slack] \
                          [format %.2f [get_property [lindex $paths 0] slack]]] ,]
  }
  set channel [open $out_dir/served_paths.csv w]
  puts $channel "corner,group,check,rank,startpoint,endpoint,clock_pin,clock_shift_ps,slack_built_ps,slack_without_ps"
  foreach row $rows {
    puts $channel $row
  }
  close $channel
} message]} {
  puts "served paths: $message"
  set channel [open $out_dir/served_paths.error w]
  puts $channel $message
  close $channel
}
