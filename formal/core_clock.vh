// CORE CLOCK
// clk_core toggles at every global step, so only the sample clock's edges are free.
reg core_phase = 1'b0;

always @(posedge global_clock) core_phase <= !core_phase;
always @* assume (clk_core == core_phase);
