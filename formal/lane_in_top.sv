// A lane with the reset synchronizers that the top places beside it.
module lane_in_top (
  input  logic         clk_core,
  input  logic         smp_clk,
  input  logic         rst_core_n,
  input  logic         rst_smp_n,

  input  logic         rec_valid,
  input  logic         rec_first,
  input  logic         rec_last,
  input  logic [3:0]   rec_path,
  input  logic [35:0]  rec_delay,
  input  logic [1:0]   rec_bank,
  input  logic [15:0]  rec_gain,
  input  logic [23:0]  rec_phase,
  input  logic [127:0] hist_data,
  input  logic         cfg_enable,
  input  logic [33:0]  cfg_freq,

  output logic         stat_overflow,
  output logic         stat_clamp,
  output logic         iq_out_valid,
  input  logic         iq_out_ready,
  output logic [31:0]  iq_out_data
);

  // RESETS
  logic rst_either_n;
  logic rst_smp_sync_n;
  logic rst_fifo_smp_n;
  logic lane_rst_core_n;
  logic lane_rst_fifo_core_n;
  logic [1:0] scan_out;

  assign rst_either_n = rst_core_n & rst_smp_n;

  zomba_reset_sync u_reset_sample (
    .clk       (smp_clk),
    .rst_in_n  (rst_smp_n),
    .rst_out_n (rst_smp_sync_n)
  );

  zomba_reset_sync u_reset_fifo_sample (
    .clk       (smp_clk),
    .rst_in_n  (rst_either_n),
    .rst_out_n (rst_fifo_smp_n)
  );

  zomba_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (lane_rst_core_n)
  );

  zomba_reset_sync u_reset_fifo_core (
    .clk       (clk_core),
    .rst_in_n  (rst_either_n),
    .rst_out_n (lane_rst_fifo_core_n)
  );

  // LANE
  // Scan is off outside the tester, as the sign-off command holds it.
  zomba_lane u_lane (
    .clk_core        (clk_core),
    .smp_clk         (smp_clk),
    .rst_core_n      (lane_rst_core_n),
    .rst_smp_n       (rst_smp_sync_n),
    .rst_fifo_core_n (lane_rst_fifo_core_n),
    .rst_fifo_smp_n  (rst_fifo_smp_n),
    .rec_valid       (rec_valid),
    .rec_first       (rec_first),
    .rec_last        (rec_last),
    .rec_path        (rec_path),
    .rec_delay       (rec_delay),
    .rec_bank        (rec_bank),
    .rec_gain        (rec_gain),
    .rec_phase       (rec_phase),
    .hist_data       (hist_data),
    .cfg_enable      (cfg_enable),
    .cfg_freq        (cfg_freq),
    .stat_overflow   (stat_overflow),
    .stat_clamp      (stat_clamp),
    .iq_out_valid    (iq_out_valid),
    .iq_out_ready    (iq_out_ready),
    .iq_out_data     (iq_out_data),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

endmodule
