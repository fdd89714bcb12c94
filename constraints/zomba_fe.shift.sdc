# CLOCKS
# Each clock controller passes scan_clk to its tree while scan_mode and scan_en are high.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The functional clocks still run the controllers' capture counters while shifting.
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

# Shift holds each controller's functional gate shut, which the timer can't see through the
# gate's latch. Stop the functional clocks at the gate outputs so that only scan_clk reaches the trees.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] [get_pins {u_clock_core.u_func_gate.u_icg/GCLK}]
set_sense -type clock -stop_propagation -clocks [get_clocks smp_clk] [get_pins {u_clock_sample.u_func_gate.u_icg/GCLK}]
set_sense -type clock -stop_propagation -clocks [get_clocks hclk] [get_pins {u_clock_host.u_func_gate.u_icg/GCLK}]

# TEST MODE
# Shift: scan_mode and scan_en high, every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# The tester launches scan data 4 ns (40%) after the scan_clk edge and samples scan_out 4 ns
# before the next one, which leaves 6 ns for the longest route from a north pin to a chain's
# first or from its last flop. scan_en has the same budget where it is left free, so that its
# tree to every scan enable settles within one period.
set test_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $test_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $test_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]

# The functional ports are held still while shifting and take the same budget.
set held_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready iq_in_valid[*] iq_in_data[*] iq_out_ready[*] timebase_strobe}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $held_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $held_inputs
set held_outputs [get_ports {hreadyout hresp hrdata[*] iq_in_ready[*] iq_out_valid[*] iq_out_data[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $held_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $held_outputs

# ASYNCHRONOUS RESETS
# rst_core_n and rst_smp_n reach only the reset synchronizers, which are not scanned. Keep the
# bound of mode func and leave out hold and removal.
set_max_delay [expr {floor($clk_core_period)}] -ignore_clock_latency -from [get_ports {rst_core_n rst_smp_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n}]
