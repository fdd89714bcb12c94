// CLOCK RATIO
// The sample clock's period is 4.58 core periods, so every sample period holds four or five core
// rising edges. Without this the core side of a FIFO could leave reset within a few core edges.
reg       last_core = 1'b0;
reg       last_smp = 1'b0;
reg [3:0] core_rises = 4'd0;
wire      core_rise = clk_core & !last_core;
wire      smp_rise = smp_clk & !last_smp;

always @(posedge global_clock) begin
  last_core <= clk_core;
  last_smp <= smp_clk;
  if (smp_rise)
    core_rises <= 4'd0;
  else if (core_rise && core_rises != 4'hf)
    core_rises <= core_rises + 4'd1;
end

always @* begin
  if (!warm && smp_rise)
    assume (core_rises + core_rise >= 4 && core_rises + core_rise <= 5);
  if (!warm && core_rise && !smp_rise)
    assume (core_rises < 5);
end
