source flow/load.tcl
set design $::env(DESIGN)

# PIN TABLE
# Each named port goes to its place in the table, and a port that the table lacks stops the stage.
proc flow_place_pin_table {table ports} {
  set block [ord::get_db_block]
  set places [dict create]
  set channel [open $table]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      flow_check_fail "unread line in $table: $line"
    }
    dict set places [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  set placed 0
  foreach port $ports {
    set term [$block findBTerm $port]
    if {$term ne "NULL" && [$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $places $port]} {
      flow_check_fail "port $port has no place in $table"
    }
    lassign [dict get $places $port] layer x y width height
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    incr placed
  }
  if {$placed != [dict size $places]} {
    flow_check_fail "$table places [dict size $places] pins, and the level has $placed of them"
  }
  puts "pins: $placed placed from $table"
}

source flow/floorplan_$design.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

source flow/scan_swap.tcl
source flow/pdn_$design.tcl

# CHECKS
# The unchecked database stays for a look at what a failed check found.
write_db $stage_dir/$design.unchecked.odb
flow_check_constraints_matched
flow_check_supplies

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
