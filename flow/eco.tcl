set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/stage_report.tcl
set layers [dict get {zomba_lane {M2-M6 M4-M6} zomba_fe {M2-M7 M4-M7}} $design]
set_routing_layers -signal [lindex $layers 0] -clock [lindex $layers 1]
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED DATABASE
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/start.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/start.spef
}

source flow/eco_common.tcl

# BEFORE
remove_fillers
set cells_before [eco_cells $block]
set pins_before [eco_pins $block]

# REPAIR
# Only the ends that miss are touched: the repairs otherwise pad ends that meet narrowly.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
global_route -start_incremental

# Mode func holds scan_en by case analysis, which hides its slews from repair; sign-off
# judges them in every mode, so the enable tree is repaired with scan_en free. The margin
# covers the difference between this extraction and sign-off's, which read 40 enable pins
# up to 1.8 ps over the 320 ps limit where this one read 3 nets.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin {*}[layout_missed_only setup]
flow_add_shift_mode
if {[info exists ::flow_shift_scenes]} {
  foreach corner $corners {
    read_spef -corner shift_$corner $stage_dir/start.spef
  }
}
repair_timing -hold -hold_margin $hold_margin {*}[layout_missed_only hold]

# PLACEMENT AND WIRES OF CHANGED NETS
eco_place $block $cells_before
eco_route $block $cells_before $pins_before $stage_dir/drc.rpt

# The final stage places the fill.
global_connect
flow_check_supplies
set violations [layout_route_violations $stage_dir/drc_check.rpt]
set faults [layout_wiring_faults]

# RESULTS
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach scene [concat $corners [expr {[info exists ::flow_shift_scenes] ? $::flow_shift_scenes : {}}]] {
  read_spef -corner $scene $stage_dir/$design.spef
}
flow_stage_report $stage_dir eco
set channel [open $stage_dir/eco.figures.rpt a]
puts $channel "drc $violations wiring_faults $faults"
close $channel
