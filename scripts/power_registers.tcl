set run [file normalize $::env(POWER_RUN)]
set out [file normalize $::env(POWER_OUT)]
file mkdir $out

proc need {path} {
  if {![file exists $path]} { error "missing $path" }
  return $path
}

# LIBRARIES
# The power session's own list, so that both sessions read the same views.
set channel [open [need $run/power/power.tcl]]
set script [read $channel]
close $channel
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> quoted]} {
  error "no library list in $run/power/power.tcl"
}
foreach library [regexp -all -inline {"[^"]+"} $quoted] {
  read_liberty [string trim $library \"]
}

# DESIGN, PARASITICS, PORTS, ACTIVITY
read_db [need $run/layout/final.odb]
set spef [need $run/parasitics/TT.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $run/power
source [need $run/power/ports.sdc]
namespace eval ::so {}
source [need $run/activity/activity.tcl]

# REGISTERS
set registers [dict create]
set channel [open [need $run/power/clocks.log]]
while {[gets $channel line] >= 0} {
  if {[regexp {^GROUP sequential (.+)$} $line -> name]} { dict set registers $name 1 }
}
close $channel
if {[dict size $registers] == 0} { error "no registers in $run/power/clocks.log" }

# CONNECTIONS
set scene [sta::cmd_scene]
set links [open $out/connections.tsv w]
puts $links "instance\tcell\tpin\tdirection\tnet"
set found {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[string match FILLER* $cell] || [string match TAPCELL* $cell]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set net [string map {\\ {}} [get_full_name [$pin net]]]
    puts $links [join [list $name $cell [get_property $pin lib_pin_name] [get_property $pin direction] $net] \t]
  }
  if {[dict exists $registers $name]} { lappend found $name $inst $cell }
}
close $links
if {[llength $found] != 3 * [dict size $registers]} {
  error "found [expr {[llength $found] / 3}] of the [dict size $registers] registers in $run/power/clocks.log"
}

# REGISTER CLOCK POWER
# A register's power with every pin but its clock held still is the internal power of its clock
# pin, at the duties that the workload gave. Each instance's power reads its own pins alone, so
# the held pins change no other register. Every duty is read before the first change, because
# each change of activity makes the next query propagate the whole design afresh.
set full [dict create]
foreach {name inst cell} $found {
  dict set full $name [sta::instance_power $inst $scene]
}
set held {}
foreach {name inst cell} $found {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_clock]} continue
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set table [open $out/registers.tsv w]
puts $table "instance\tcell\tinternal_w\tclock_internal_w\tswitching_w\tleakage_w"
foreach {name inst cell} $found {
  lassign [dict get $full $name] internal switching leakage
  set clock_internal [lindex [sta::instance_power $inst $scene] 0]
  puts $table [join [list $name $cell $internal $clock_internal $switching $leakage] \t]
}
close $table
puts "registers [dict size $registers]"
