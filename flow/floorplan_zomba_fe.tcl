# The die is built up from south to north: the stream strip, the lane row, the history band
# with each carrier's four banks above its lane, and the north strip with the register files.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set margin 1.08

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc master_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# place_macro moves each macro by less than a track, so that its pins lie on the routing tracks.
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Lanes in carrier order, by the last number in their instance name.
set lanes {}
foreach inst [instances_of zomba_lane] {
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> carrier
  lappend lanes [list $carrier $inst]
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 8} {
  flow_check_fail "expected 8 lanes, found [llength $lanes]"
}
lassign [master_size [[lindex $lanes 0] getMaster]] lane_width lane_height
lassign [master_size [$db findMaster fakeram7_256x32]] bank_width bank_height
lassign [master_size [$db findMaster fakeregfile_32x46]] regfile_width regfile_height

# SIZES
set lane_gap 12.0
set keep_out 12.0
set south_strip 30.0
set north_strip 30.0
# The lane pitch is a whole number of both the site (0.054 um) and the M5 track pitch
# (0.048 um). place_macro moves a macro onto the routing tracks, so every lane then moves by
# the same amount, and no channel grows past the gap after snapping.
set lane_step 0.432
set lane_pitch [expr {floor(($lane_width + $lane_gap) / $lane_step) * $lane_step}]
set row_width [expr {7 * $lane_pitch + $lane_width}]
set lane_y [snap $south_strip $row_height]
set bank_y [expr {ceil(($lane_y + $lane_height + $keep_out) / $row_height - 1e-6) * $row_height}]
set regfile_y [snap [expr {$bank_y + $bank_height + $keep_out}] $row_height]
set core_height [snap [expr {$regfile_y + max($regfile_height, $north_strip)}] $row_height]
set core_width [snap [expr {max($row_width + 2 * $keep_out, 2.5 * ($core_height + 2 * $margin) - 2 * $margin)}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, lanes %.3f x %.3f um" $die_width $die_height $lane_width $lane_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# LANE ROW
# West to east in carrier order, all R0.
set row_x [snap [expr {$margin + ($core_width - $row_width) / 2}] $site_width]
set lane_x {}
for {set carrier 0} {$carrier < 8} {incr carrier} {
  set x [expr {$row_x + $carrier * $lane_pitch}]
  lappend lane_x $x
  place_fixed [lindex $lanes $carrier] $x [expr {$margin + $lane_y}] R0
}

set channels {}
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  set gap [expr {double([lindex [$east getLocation] 0] - [lindex [$west getLocation] 0] - [[$west getMaster] getWidth]) / $dbu}]
  lappend channels [format %.3f $gap]
  if {$gap > $lane_gap + 1e-6} {
    flow_check_fail "channel of $gap um between [$west getName] and [$east getName]"
  }
}
puts "floorplan: lane pitch [format %.3f $lane_pitch] um, channels $channels um"

# HISTORY BAND
# A bank belongs to the lane and hist_data word that its read data reaches.
proc bank_owner {bank lanes} {
  set net [[$bank findITerm {rd_out[0]}] getNet]
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      set carrier [lsearch -exact $lanes [$term getInst]]
      if {$carrier >= 0 && [regexp {hist_data\[([0-9]+)\]} [[$term getMTerm] getName] -> bit]} {
        return [list $carrier [expr {$bit / 32}]]
      }
    }
  }
  set indexes [regexp -all -inline {\[([0-9]+)\\?\]} [$bank getName]]
  list [lindex $indexes 1] [lindex $indexes end]
}

# Above lane k the banks stand in pairs around two channels, which hold that carrier's address
# copies and write-data registers. Banks 0 and 2 are mirrored, so that every bank's pins face
# a channel.
set free [expr {$lane_width - 4 * $bank_width}]
set channel [expr {0.3 * $free}]
set side [expr {0.1 * $free}]
set offsets [list $side \
  [expr {$side + $bank_width + $channel}] \
  [expr {$side + 2 * $bank_width + $channel + 2 * $side}] \
  [expr {$side + 3 * $bank_width + 2 * $channel + 2 * $side}]]
set banks [instances_of fakeram7_256x32]
if {[llength $banks] != 32} {
  flow_check_fail "expected 32 banks, found [llength $banks]"
}
foreach bank $banks {
  lassign [bank_owner $bank $lanes] carrier index
  set x [snap [expr {[lindex $lane_x $carrier] + [lindex $offsets $index]}] $site_width]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_fixed $bank $x [expr {$margin + $bank_y}] $orient
}

# NORTH STRIP
# The register files sit at the middle, so that the record and address wires reach both ends
# of the row alike.
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [instances_of fakeregfile_32x46]]
set regfile_gap 12.0
set regfile_row [expr {[llength $regfiles] * $regfile_width + ([llength $regfiles] - 1) * $regfile_gap}]
set x [expr {$margin + ($core_width - $regfile_row) / 2}]
foreach regfile $regfiles {
  place_fixed $regfile [snap $x $site_width] [expr {$margin + $regfile_y}] R0
  set x [expr {$x + $regfile_width + $regfile_gap}]
}

# SOUTH PINS
# The sample router abuts the south edge: the input groups of carriers 0 to 7, the strobe,
# then the output groups of carriers 7 to 0, each group as valid, ready, data.
set south_order {}
for {set carrier 0} {$carrier < 8} {incr carrier} {
  lappend south_order "iq_in_valid\[$carrier\]" "iq_in_ready\[$carrier\]"
  for {set bit [expr {32 * $carrier}]} {$bit < 32 * ($carrier + 1)} {incr bit} {
    lappend south_order "iq_in_data\[$bit\]"
  }
}
lappend south_order timebase_strobe
for {set carrier 7} {$carrier >= 0} {incr carrier -1} {
  lappend south_order "iq_out_valid\[$carrier\]" "iq_out_ready\[$carrier\]"
  for {set bit [expr {32 * $carrier}]} {$bit < 32 * ($carrier + 1)} {incr bit} {
    lappend south_order "iq_out_data\[$bit\]"
  }
}
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {floor(($die_width - 4.0) / [llength $south_order] / $track_pitch) * $track_pitch}]
set x [expr {(($die_width - $pin_pitch * ([llength $south_order] - 1)) / 2)}]
foreach name $south_order {
  set x_track [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  place_pin -pin_name $name -layer M5 -location [list $x_track 0.0] -pin_size {0.024 0.384} \
    -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

# NORTH PINS
# Clocks, resets, AHB and test enter from the north, at the places that the pin placer gave
# release 1.2, so that both grades keep its pins.
set north_ports {}
foreach port [get_ports *] {
  if {[lsearch -exact $south_order [get_name $port]] < 0} {
    lappend north_ports [get_name $port]
  }
}
flow_place_pin_table flow/pins_zomba_fe.csv $north_ports
