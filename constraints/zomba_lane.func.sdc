# CLOCKS
# A speed grade gives the clk_core period in CLK_CORE_PERIOD_PS, and 1.125 GHz applies otherwise.
set clk_core_period 888.9
if {[info exists ::env(CLK_CORE_PERIOD_PS)]} {
  set clk_core_period $::env(CLK_CORE_PERIOD_PS)
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name smp_clk -period 4069.0 [get_ports smp_clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core smp_clk}]

# TEST MODE
# Functional operation and capture: scan_mode and scan_en low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Scan inputs carry data only while shifting and are held low otherwise.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# TRANSITIONS
# The libraries' 320 ps default binds sign-off at every pin, while the layout program applies it
# to drivers alone; stated here, the repairs hold input pins such as scan enables to it too.
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Record, history and configuration come from top registers (the banks for hist_data) and
# arrive 40% into the clk_core period, which leaves the top 356 ps for its fanout to eight lanes.
set core_inputs [get_ports {rec_* hist_data[*] cfg_* rst_core_n rst_fifo_core_n}]
set_input_delay {*}[at_mean_arrival clk_core] -max 356 $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_inputs

# Status pulses leave by 40% of the period, and the top has the rest to reach its registers.
set core_outputs [get_ports {stat_overflow stat_clamp}]
set_output_delay {*}[at_mean_arrival clk_core] -max 533 $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_outputs

# Sample-domain resets come from top reset synchronizers, 40% of the smp_clk period.
set smp_resets [get_ports {rst_smp_n rst_fifo_smp_n}]
set_input_delay {*}[at_mean_arrival smp_clk] -max 1628 $smp_resets
set_input_delay {*}[at_mean_arrival smp_clk] -min 0 $smp_resets

# Output stream: the top port budget of 1830 ps plus 205 ps for the south strip wiring.
set_input_delay {*}[at_mean_arrival smp_clk] -max 2035 [get_ports iq_out_ready]
set_input_delay {*}[at_mean_arrival smp_clk] -min 0 [get_ports iq_out_ready]
set stream_outputs [get_ports {iq_out_valid iq_out_data[*]}]
set_output_delay {*}[at_mean_arrival smp_clk] -max 2035 $stream_outputs
set_output_delay {*}[at_mean_arrival smp_clk] -min 0 $stream_outputs

# Scan outputs are read only while shifting. Outside shift they get 90% of the clk_core period,
# so that the flop ending each chain stays timed. A chain that ends on another clock falls under
# the crossing bounds below.
set_output_delay {*}[at_mean_arrival clk_core] -max 89 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_out[*]}]

# CROSSINGS
# The output FIFO's Gray pointers and words cross between the asynchronous core and sample
# clocks through synchronizers. Bound each crossing to one clk_core period so that pointer
# bits stay within a destination cycle of each other, and leave out hold, which has no meaning there.
set_max_delay [expr {floor($clk_core_period)}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_max_delay [expr {floor($clk_core_period)}] -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk_core]
