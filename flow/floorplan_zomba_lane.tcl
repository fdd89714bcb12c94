# OUTLINE
# The outline is fixed by the top's floorplan: 65.556 x 113.04 um, sized for 58% of the core
# once routed. The cell area after the scan swap is printed against it.
set die_width 65.556
set die_height 113.04
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100.0 * $cell_area / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6

# PINS
# The output stream leaves on the south edge towards the top's south strip. Every other port
# faces north, towards the history banks and the record wires, with hist_data in bit order so
# that each bank's word lies under that bank.
set stream_ports {}
set north_ports {}
foreach port [get_ports *] {
  if {[string match iq_out_* [get_name $port]]} {
    lappend stream_ports [get_name $port]
  } else {
    lappend north_ports [get_name $port]
  }
}
set history_ports {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend history_ports "hist_data\[$bit\]"
}
set_io_pin_constraint -region bottom:* -pin_names $stream_ports
set_io_pin_constraint -region top:* -pin_names $north_ports
set_io_pin_constraint -group -order -pin_names $history_ports
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096
