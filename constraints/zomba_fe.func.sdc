# CLOCKS
# A speed grade gives the clk_core period in CLK_CORE_PERIOD_PS, and 1.125 GHz applies otherwise.
set clk_core_period 888.9
if {[info exists ::env(CLK_CORE_PERIOD_PS)]} {
  set clk_core_period $::env(CLK_CORE_PERIOD_PS)
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name smp_clk -period 4069.0 [get_ports smp_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks smp_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core smp_clk hclk}]

# TEST MODE
# Functional operation and capture: scan_mode and scan_en low, so every clock controller passes its
# functional clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Scan inputs carry data only while shifting and are held low otherwise.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The tester's scan_clk is stopped outside shift.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The history banks and path-state register files have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# TRANSITIONS
# The libraries' 320 ps default binds sign-off at every pin, while the layout program applies it
# to drivers alone; stated here, the repairs hold input pins such as scan enables to it too.
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Input streams
set stream_inputs [get_ports {iq_in_valid[*] iq_in_data[*] iq_out_ready[*]}]
set_input_delay {*}[at_mean_arrival smp_clk] -max 1830 $stream_inputs
set_input_delay {*}[at_mean_arrival smp_clk] -min 0 $stream_inputs

# Output streams
set stream_outputs [get_ports {iq_in_ready[*] iq_out_valid[*] iq_out_data[*]}]
set_output_delay {*}[at_mean_arrival smp_clk] -max 1830 $stream_outputs
set_output_delay {*}[at_mean_arrival smp_clk] -min 0 $stream_outputs

# Timebase strobe
set_input_delay {*}[at_mean_arrival clk_core] -max 356 [get_ports timebase_strobe]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports timebase_strobe]

# AHB-Lite, with hresetn as a synchronous input of hclk
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}[at_mean_arrival hclk] -max 1380 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}[at_mean_arrival hclk] -max 1250 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_outputs

# Scan outputs are read only while shifting. Outside shift they get 90% of the clk_core period,
# so that the flop ending each chain stays timed. A chain that ends on another clock falls under
# the crossing bounds below.
set_output_delay {*}[at_mean_arrival clk_core] -max 89 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# rst_core_n and rst_smp_n assert at any time and reach only reset synchronizers in all three
# clocks. Bound them to the shortest destination period and leave out hold and removal.
set_max_delay [expr {floor($clk_core_period)}] -ignore_clock_latency -from [get_ports {rst_core_n rst_smp_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n}]

# CROSSINGS
# Input FIFO pointers and words cross between the sample and core clocks through synchronizers.
# Bound each crossing to one clk_core period so that pointer bits stay within a destination cycle
# of each other, and leave out hold, which has no meaning there.
set_max_delay [expr {floor($clk_core_period)}] -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_max_delay [expr {floor($clk_core_period)}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks smp_clk]

# The host bridge's request and acknowledge and the staged configuration cross between the bus
# and core clocks. Their data is held while the synchronized handshake is pending, so the same
# bound of one clk_core period applies.
set_max_delay [expr {floor($clk_core_period)}] -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay [expr {floor($clk_core_period)}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
