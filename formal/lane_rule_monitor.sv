// Holds every lane of the bench's top to the port rules that the lane's mutant proofs assume.
module lane_rule_monitor;

  lane_rule_check u_lane_0 (
    .clk_core   (zomba_fe_tb.dut.u_lane_0.clk_core),
    .rst_core_n (zomba_fe_tb.dut.u_lane_0.rst_core_n),
    .rec_valid  (zomba_fe_tb.dut.u_lane_0.rec_valid),
    .rec_first  (zomba_fe_tb.dut.u_lane_0.rec_first),
    .cfg_enable (zomba_fe_tb.dut.u_lane_0.cfg_enable),
    .enable_q   (zomba_fe_tb.dut.u_lane_0.enable_q),
    .scan_en    (zomba_fe_tb.dut.u_lane_0.scan_en)
  );
  lane_rule_check u_lane_1 (
    .clk_core   (zomba_fe_tb.dut.u_lane_1.clk_core),
    .rst_core_n (zomba_fe_tb.dut.u_lane_1.rst_core_n),
    .rec_valid  (zomba_fe_tb.dut.u_lane_1.rec_valid),
    .rec_first  (zomba_fe_tb.dut.u_lane_1.rec_first),
    .cfg_enable (zomba_fe_tb.dut.u_lane_1.cfg_enable),
    .enable_q   (zomba_fe_tb.dut.u_lane_1.enable_q),
    .scan_en    (zomba_fe_tb.dut.u_lane_1.scan_en)
  );
  lane_rule_check u_lane_2 (
    .clk_core   (zomba_fe_tb.dut.u_lane_2.clk_core),
    .rst_core_n (zomba_fe_tb.dut.u_lane_2.rst_core_n),
    .rec_valid  (zomba_fe_tb.dut.u_lane_2.rec_valid),
    .rec_first  (zomba_fe_tb.dut.u_lane_2.rec_first),
    .cfg_enable (zomba_fe_tb.dut.u_lane_2.cfg_enable),
    .enable_q   (zomba_fe_tb.dut.u_lane_2.enable_q),
    .scan_en    (zomba_fe_tb.dut.u_lane_2.scan_en)
  );
  lane_rule_check u_lane_3 (
    .clk_core   (zomba_fe_tb.dut.u_lane_3.clk_core),
    .rst_core_n (zomba_fe_tb.dut.u_lane_3.rst_core_n),
    .rec_valid  (zomba_fe_tb.dut.u_lane_3.rec_valid),
    .rec_first  (zomba_fe_tb.dut.u_lane_3.rec_first),
    .cfg_enable (zomba_fe_tb.dut.u_lane_3.cfg_enable),
    .enable_q   (zomba_fe_tb.dut.u_lane_3.enable_q),
    .scan_en    (zomba_fe_tb.dut.u_lane_3.scan_en)
  );
  lane_rule_check u_lane_4 (
    .clk_core   (zomba_fe_tb.dut.u_lane_4.clk_core),
    .rst_core_n (zomba_fe_tb.dut.u_lane_4.rst_core_n),
    .rec_valid  (zomba_fe_tb.dut.u_lane_4.rec_valid),
    .rec_first  (zomba_fe_tb.dut.u_lane_4.rec_first),
    .cfg_enable (zomba_fe_tb.dut.u_lane_4.cfg_enable),
    .enable_q   (zomba_fe_tb.dut.u_lane_4.enable_q),
    .scan_en    (zomba_fe_tb.dut.u_lane_4.scan_en)
  );
  lane_rule_check u_lane_5 (
    .clk_core   (zomba_fe_tb.dut.u_lane_5.clk_core),
    .rst_core_n (zomba_fe_tb.dut.u_lane_5.rst_core_n),
    .rec_valid  (zomba_fe_tb.dut.u_lane_5.rec_valid),
    .rec_first  (zomba_fe_tb.dut.u_lane_5.rec_first),
    .cfg_enable (zomba_fe_tb.dut.u_lane_5.cfg_enable),
    .enable_q   (zomba_fe_tb.dut.u_lane_5.enable_q),
    .scan_en    (zomba_fe_tb.dut.u_lane_5.scan_en)
  );
  lane_rule_check u_lane_6 (
    .clk_core   (zomba_fe_tb.dut.u_lane_6.clk_core),
    .rst_core_n (zomba_fe_tb.dut.u_lane_6.rst_core_n),
    .rec_valid  (zomba_fe_tb.dut.u_lane_6.rec_valid),
    .rec_first  (zomba_fe_tb.dut.u_lane_6.rec_first),
    .cfg_enable (zomba_fe_tb.dut.u_lane_6.cfg_enable),
    .enable_q   (zomba_fe_tb.dut.u_lane_6.enable_q),
    .scan_en    (zomba_fe_tb.dut.u_lane_6.scan_en)
  );
  lane_rule_check u_lane_7 (
    .clk_core   (zomba_fe_tb.dut.u_lane_7.clk_core),
    .rst_core_n (zomba_fe_tb.dut.u_lane_7.rst_core_n),
    .rec_valid  (zomba_fe_tb.dut.u_lane_7.rec_valid),
    .rec_first  (zomba_fe_tb.dut.u_lane_7.rec_first),
    .cfg_enable (zomba_fe_tb.dut.u_lane_7.cfg_enable),
    .enable_q   (zomba_fe_tb.dut.u_lane_7.enable_q),
    .scan_en    (zomba_fe_tb.dut.u_lane_7.scan_en)
  );

  final begin
    $display("LANE RULES checked: %0d first records, %0d clk_core rises, %0d violations",
             u_lane_0.first_records + u_lane_1.first_records + u_lane_2.first_records + u_lane_3.first_records
             + u_lane_4.first_records + u_lane_5.first_records + u_lane_6.first_records + u_lane_7.first_records,
             u_lane_0.rises + u_lane_1.rises + u_lane_2.rises + u_lane_3.rises
             + u_lane_4.rises + u_lane_5.rises + u_lane_6.rises + u_lane_7.rises,
             u_lane_0.violations + u_lane_1.violations + u_lane_2.violations + u_lane_3.violations
             + u_lane_4.violations + u_lane_5.violations + u_lane_6.violations + u_lane_7.violations);
  end

endmodule

module lane_rule_check (
  input logic clk_core,
  input logic rst_core_n,
  input logic rec_valid,
  input logic rec_first,
  input logic cfg_enable,
  input logic enable_q,
  input logic scan_en
);

  // The strobe spacing restarts at a core reset, so its count starts full.
  localparam int STROBE_INTERVAL = 17;

  int first_records = 0;
  int rises = 0;
  int violations = 0;
  int since_first = STROBE_INTERVAL;

  function automatic bit first_record();
    return rst_core_n === 1'b1 && rec_valid === 1'b1 && rec_first === 1'b1;
  endfunction

  // RULES AT THE RISING EDGE
  always @(posedge clk_core) begin
    rises++;
    if (scan_en !== 1'b0) begin
      violations++;
      $error("LANE RULE FAILED: scan_en is %b as clk_core rises", scan_en);
    end
    if (rst_core_n !== 1'b1) begin
      since_first = STROBE_INTERVAL;
    end else if (first_record()) begin
      first_records++;
      if (cfg_enable !== enable_q) begin
        violations++;
        $error("LANE RULE FAILED: cfg_enable %b and the enable register %b differ at a first record",
               cfg_enable, enable_q);
      end
      if (since_first < STROBE_INTERVAL) begin
        violations++;
        $error("LANE RULE FAILED: first record %0d cycles after the last one", since_first);
      end
      since_first = 1;
    end else if (since_first < STROBE_INTERVAL) begin
      since_first++;
    end
  end

  // The proofs hold cfg_enable in both clock phases.
  always @(negedge clk_core) begin
    if (first_record() && cfg_enable !== enable_q) begin
      violations++;
      $error("LANE RULE FAILED: cfg_enable %b and the enable register %b differ at a first record",
             cfg_enable, enable_q);
    end
  end

endmodule
