# The reset bound reads CLK_CORE_PERIOD_PS a second time.
# CLOCKS
set clk_core_period 888.9
if {[info exists ::env(CLK_CORE_PERIOD_PS)]} {
  set clk_core_period $::env(CLK_CORE_PERIOD_PS)
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]

# ASYNCHRONOUS RESETS
if {[info exists ::env(CLK_CORE_PERIOD_PS)]} {
  set clk_core_period $::env(CLK_CORE_PERIOD_PS)
}
set_max_delay [expr {floor($clk_core_period)}] -ignore_clock_latency -from [get_ports rst_core_n]
