// LANE PORT RULES
// The lane's input check holds cfg_enable to the enable register at a first record, so a copy of
// that register is kept here from the same clock and reset. Scan is off: the bench raises scan_en
// only while clk_core is stopped, and a clock gate reads its test pin only as clk_core rises.
// formal/lane_rule_monitor.sv checks both rules at every lane in every bench run.
reg rule_enable = 1'b0;

always @(posedge clk_core) rule_enable <= rst_core_n ? cfg_enable : 1'b0;

always @* begin
  if (!warm && rst_core_n && rec_valid && rec_first)
    assume (cfg_enable == rule_enable);
  assume (!scan_en);
end
