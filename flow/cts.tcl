source flow/load_corners.tcl
source flow/stage_report.tcl
set layers [dict get {zomba_lane {M2-M6 M4-M6} zomba_fe {M2-M7 M4-M7}} $design]
set_routing_layers -signal [lindex $layers 0] -clock [lindex $layers 1]

# CELLS
set port_buffer BUFx2_ASAP7_75t_L
set tree_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The lane's gated branches are small, and its tree built of x4 to x8 buffers draws 0.12 mW less
# than one of x12 buffers (runs/33).
if {$design eq "zomba_lane"} {
  set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
}
set tree_root BUFx16f_ASAP7_75t_L
flow_check_usable [list $port_buffer {*}$tree_buffers $tree_root]

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches, and repairs must keep them.
layout_keep_port_buffers
buffer_ports

# buffer_ports leaves out the inputs under case analysis, and the scan inputs and the top's scan_clk
# switch in shift.
foreach port [get_ports -quiet {scan_in[*] scan_en scan_clk}] {
  set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] != 1 || ![string match BUF* [$first getName]]} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer \
      -net_name port_net
  }
}

# CLOCK ROOTS
# Left to the placer, the core's root moved 70 um between builds, and its scan gate stayed by
# the ports. That gate then drove the whole way to the root in shift alone, so scan_clk reached
# the core's tree up to 87 ps after the other trees, and a root off the middle lengthened the
# memory branch and with it every register's insertion (runs/47). The three roots stand in the
# channel above the lanes at the middle of the die.
if {$design eq "zomba_fe"} {
  source flow/macro_clock.tcl
  set die [[ord::get_db_block] getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  clock_roots_place {u_clock_core u_clock_sample u_clock_host} $middle 149.0 4.0
}
detailed_placement

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, while the trunks run on M5 at 19. Skew is
# bounded because the tree builder otherwise spends it on timing, and the port budgets are
# counted from the mean arrival of the registers.
set_wire_rc -clock -layer M5
set tree_options [layout_tree_bounds 30 60]
if {$design eq "zomba_fe"} {
  macro_clock_detach
  lappend tree_options {*}[layout_tree_single_gates]
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root \
  {*}$tree_options
if {$design eq "zomba_fe"} {
  # The tree builder moves each functional gate and its OR toward the tree and leaves the scan
  # gate behind: at 1.2 GHz the core's went 70 um east, and in shift the scan gate then drove
  # that wire through two buffers, 100 ps after the other trees (runs/54). The roots go back to
  # the planned point, so that the wire to the tree is common to both modes.
  clock_roots_place {u_clock_core u_clock_sample u_clock_host} $middle 149.0 4.0
  detailed_placement
  # The offset is planned at -70 ps at SS and -47 ps at FF. The branch is built of short
  # buffered segments, so that its delay is mostly cell delay. It is aimed 10 ps beyond the plan,
  # because the routed branch comes out about 12 ps later than this placement estimate. The trim
  # stage corrects each pin on the routed layout.
  macro_clock_attach -80.0 4.0 [lsearch -inline $::env(SLOW_LIB_FILES) *zomba_lane*]
  macro_clock_align smp_clk u_clock_sample 10.0
  macro_clock_align hclk u_clock_host 10.0
  macro_clock_align_ungated u_clock_core 10.0
}
report_cts -out_file $stage_dir/cts.rpt

# SPARE FLOPS
# Kept from repair once the tree holds them, as the gates already are.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# PORT BUDGETS
# The constraints are read again so that the port delays follow the built tree.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)

# REPAIR
# Hold keeps a margin for the top's flat timing, which read 4 to 6 ps worse.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
flow_add_shift_mode
estimate_parasitics -placement
repair_timing -hold -hold_margin 10

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
flow_check_supplies

# RESULTS
estimate_parasitics -placement
flow_stage_report $stage_dir cts
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
