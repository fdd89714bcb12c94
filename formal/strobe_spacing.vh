// STROBE SPACING
// The path engine accepts a strobe 17 or more clk_core cycles after the last accepted one, and
// the first record of a period follows its strobe by a fixed count, so first records are as far
// apart. The first strobe after a core reset is always accepted, so the top's core reset (the
// copy kept by the lane rules) restarts the count.
reg [4:0] since_first = 5'd17;

always @(posedge clk_core or negedge rule_reset_n) begin
  if (!rule_reset_n)
    since_first <= 5'd17;
  else if (rec_valid && rec_first)
    since_first <= 5'd1;
  else if (since_first != 5'd17)
    since_first <= since_first + 5'd1;
end

always @* begin
  if (!warm && rec_valid && rec_first)
    assume (since_first == 5'd17);
end
