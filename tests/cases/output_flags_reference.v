// Output FIFO flags as gates: SATURATE only for a saturated sample that is written.
module output_flags (clk_core, fifo_core_run, write_q, full, sample_clamp, scan_en, scan_out, stat_clamp, stat_overflow);
  input clk_core;
  input fifo_core_run;
  input write_q;
  input full;
  input sample_clamp;
  input scan_en;
  output scan_out;
  output stat_clamp;
  output stat_overflow;
  wire not_full;
  wire clamp_next;
  wire overflow_next;
  wire clamp_n;
  wire overflow_n;
  INVx1_ASAP7_75t_R u_not_full (.A(full), .Y(not_full));
  AND4x1_ASAP7_75t_R u_clamp_next (.A(fifo_core_run), .B(write_q), .C(not_full), .D(sample_clamp), .Y(clamp_next));
  AND3x1_ASAP7_75t_R u_overflow_next (.A(fifo_core_run), .B(write_q), .C(full), .Y(overflow_next));
  DFFHQNx1_ASAP7_75t_L stat_clamp_reg (.D(clamp_next), .CLK(clk_core), .QN(clamp_n));
  DFFHQNx1_ASAP7_75t_L stat_overflow_reg (.D(overflow_next), .CLK(clk_core), .QN(overflow_n));
  INVx1_ASAP7_75t_R u_clamp_out (.A(clamp_n), .Y(stat_clamp));
  INVx1_ASAP7_75t_R u_overflow_out (.A(overflow_n), .Y(stat_overflow));
  TIELOx1_ASAP7_75t_R u_scan_out (.L(scan_out));
endmodule
