// Stand-in lane for the top's timed simulation: inputs end here, outputs rest at zero.
module zomba_lane (
  input          clk_core,
  input          smp_clk,
  input          rst_core_n,
  input          rst_smp_n,
  input          rst_fifo_core_n,
  input          rst_fifo_smp_n,
  input          rec_valid,
  input          rec_first,
  input          rec_last,
  input  [3:0]   rec_path,
  input  [35:0]  rec_delay,
  input  [1:0]   rec_bank,
  input  [15:0]  rec_gain,
  input  [23:0]  rec_phase,
  input  [127:0] hist_data,
  input          cfg_enable,
  input  [33:0]  cfg_freq,
  output         stat_overflow,
  output         stat_clamp,
  output         iq_out_valid,
  input          iq_out_ready,
  output [31:0]  iq_out_data,
  input          scan_mode,
  input          scan_en,
  input  [1:0]   scan_in,
  output [1:0]   scan_out
);

  assign stat_overflow = 1'b0;
  assign stat_clamp = 1'b0;
  assign iq_out_valid = 1'b0;
  assign iq_out_data = 32'd0;
  assign scan_out = 2'd0;

endmodule
