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
# Both grades keep release 1.2's pins, so that either lane drops into the same top. The table
# holds the places that the pin placer gave release 1.2: the output stream on the south edge,
# every other port on the north edge, and hist_data in bit order under its banks.
flow_place_pin_table flow/pins_zomba_lane.csv [lmap port [get_ports *] {get_name $port}]
