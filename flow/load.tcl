source flow/checks.tcl
set_thread_count $::env(THREADS)

# DESIGN
if {$::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
if {$::env(INPUT_DB) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# CONSTRAINTS
flow_watch_queries
read_sdc $::env(SDC_FILE)
flow_unwatch_queries
source $::env(PLATFORM_DIR)/setRC.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
