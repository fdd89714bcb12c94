# The timer leaves preset and clear arcs out by default, which would write the synchronizers'
# asynchronous assertion as a zero delay.
set sta_preset_clear_arcs_enabled 1

# LIBRARIES AND DESIGN
foreach library $::env(GLS_LIBS) {
  read_liberty $library
}
read_verilog $::env(GLS_NETLIST)
link_design $::env(GLS_TOP)

# CONSTRAINTS
# The port driving cells name the SS library, so they are moved to the corner's own copy of it.
set corner $::env(GLS_CORNER)
set channel [open $::env(GLS_SDC)]
set constraints [read $channel]
close $channel
regsub -all {_SS_nldm_} $constraints "_${corner}_nldm_" constraints
set channel [open $::env(GLS_CORNER_SDC) w]
puts -nonewline $channel $constraints
close $channel
read_sdc $::env(GLS_CORNER_SDC)

# PARASITICS
read_spef $::env(GLS_SPEF)
report_parasitic_annotation

# DELAYS
write_sdf -divider . -digits 3 -no_timestamp $::env(GLS_SDF)
puts "sdf written: $::env(GLS_SDF) at $corner"
