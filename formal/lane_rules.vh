// LANE INPUT RULES
// The top drives records and configuration from clk_core registers, so they change only as
// clk_core rises, and it changes cfg_enable at a commit, never in the cycle of a first record.
// The second rule is the lane's own input check, which needs the lane's enable register: a copy
// is kept here behind a copy of the lane's reset synchronizer.
reg         rule_stage1 = 1'b0;
reg         rule_reset_n = 1'b0;
reg         rule_enable = 1'b0;
reg [119:0] last_record = 120'd0;
wire [119:0] record = {rec_valid, rec_first, rec_last, rec_path, rec_delay, rec_bank, rec_gain,
                       rec_phase, cfg_enable, cfg_freq[33:0]};

always @(posedge clk_core or negedge rst_core_n) begin
  if (!rst_core_n) begin
    rule_stage1 <= 1'b0;
    rule_reset_n <= 1'b0;
  end else begin
    rule_stage1 <= 1'b1;
    rule_reset_n <= rule_stage1;
  end
end

always @(posedge clk_core) rule_enable <= rule_reset_n ? cfg_enable : 1'b0;
always @(posedge global_clock) last_record <= record;

always @* begin
  if (!warm && !core_rise)
    assume (record == last_record);
  if (!warm && rule_reset_n && rec_valid && rec_first)
    assume (cfg_enable == rule_enable);
end
