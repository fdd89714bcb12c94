// One carrier lane: path coefficients, interpolation, path sum and output stream.
module zomba_lane #(
  parameter int TAPS = 4
) (
  input  logic         clk_core,
  input  logic         smp_clk,
  input  logic         rst_core_n,
  input  logic         rst_smp_n,
  input  logic         rst_fifo_core_n,
  input  logic         rst_fifo_smp_n,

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
  output logic [31:0]  iq_out_data,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Cycles from the record register to the coefficient and filter outputs
  localparam int MULTIPLY_CYCLE = 13;
  // Cycles from an accepted record until its enables have cleared, plus one
  localparam int DRAIN_CYCLES = 21;

  // CLOCK GATE CONTROL
  // These registers run on the free clock. A period is taken when the
  // carrier is enabled at its first record, and the gate stays open until
  // its last record has left the pipeline.
  logic       record_accept;
  logic       enable_q;
  logic       period_active;
  logic [4:0] drain_count;
  logic       gate_enable;
  logic       clk_gated;
  logic       fifo_smp_run;
  logic       smp_run_core;
  logic       fifo_core_run;
  logic       fifo_reset_pending;
  logic       fifo_write_allowed;

  assign record_accept = rec_valid & (rec_first ? cfg_enable : period_active);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      enable_q <= 1'b0;
      period_active <= 1'b0;
      // The drain starts again at a reset, so that write enables that the FIFO
      // sets during the reset's edges clear behind the gate.
      drain_count <= 5'(DRAIN_CYCLES);
    end else begin
      enable_q <= cfg_enable;
      if (rec_valid) begin
        period_active <= record_accept & !rec_last;
      end
      if (record_accept) begin
        drain_count <= 5'(DRAIN_CYCLES);
      end else if (drain_count != 0) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  // OUTPUT FIFO CORE RESET
  // The core side follows the sample side into reset, after the stream has
  // stopped, and leaves it after the read pointer is clear.
  zomba_sync2 u_run_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (fifo_smp_run),
    .sync_out (smp_run_core)
  );

  always_ff @(posedge clk_core) begin
    fifo_core_run <= smp_run_core & (fifo_core_run | rst_fifo_core_n);
  end

  // Outputs are dropped without a flag from the assertion until the FIFO's own reset.
  always_ff @(posedge clk_core) begin
    if (!fifo_core_run) begin
      fifo_reset_pending <= 1'b0;
    end else if (!rst_fifo_core_n) begin
      fifo_reset_pending <= 1'b1;
    end
  end

  assign fifo_write_allowed = rst_fifo_core_n & !fifo_reset_pending;

  // Open in reset so that the synchronous resets behind the gate act.
  assign gate_enable = enable_q | period_active | (drain_count != 0) | !rst_core_n | !fifo_core_run;

  zomba_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // RECORD REGISTER
  logic [35:0] delay_q;
  logic [1:0]  bank_q;
  logic [15:0] gain_q;
  logic [23:0] phase_q;
  logic [33:0] freq_q;

  always_ff @(posedge clk_gated) begin
    delay_q <= rec_delay;
    bank_q <= rec_bank;
    gain_q <= rec_gain;
    phase_q <= rec_phase;
  end

  // The offset is taken at the first record and kept for the whole period,
  // because the last records of a period may arrive after the next strobe.
  always_ff @(posedge clk_gated) begin
    if (rec_valid & rec_first) begin
      freq_q <= cfg_freq;
    end
  end

  // TAGS
  logic [2:0] tag_q [MULTIPLY_CYCLE + 1];

  always_ff @(posedge clk_gated) begin
    if (!rst_core_n) begin
      for (int i = 0; i <= MULTIPLY_CYCLE; i++) begin
        tag_q[i] <= '0;
      end
    end else begin
      tag_q[0] <= {record_accept, rec_first, rec_last};
      for (int i = 1; i <= MULTIPLY_CYCLE; i++) begin
        tag_q[i] <= tag_q[i-1];
      end
    end
  end

  // STAGE CLOCK GATES
  // A datapath register d cycles behind the record register is clocked only
  // at the edges that take a record into it. The gates hang off the free
  // clock beside u_clock_gate, each enabled by the valid register one stage
  // ahead, and the valid registers themselves stay on clk_gated so that they
  // can clear.
  localparam int STAGES = MULTIPLY_CYCLE + 3;

  logic [STAGES:1] stage_enable;
  logic [STAGES:1] clk_stage;
  logic [1:0]      product_valid;
  logic            sum_update;
  logic            clk_sum;

  for (genvar d = 1; d <= MULTIPLY_CYCLE + 1; d++) begin : g_tag_enable
    assign stage_enable[d] = tag_q[d-1][2];
  end

  assign stage_enable[STAGES-1] = product_valid[0];
  assign stage_enable[STAGES] = product_valid[1];

  for (genvar d = 1; d <= STAGES; d++) begin : g_stage_gate
    zomba_clock_gate u_stage_gate (
      .clk         (clk_core),
      .enable      (stage_enable[d]),
      .test_enable (scan_en),
      .gated_clk   (clk_stage[d])
    );
  end

  zomba_clock_gate u_sum_gate (
    .clk         (clk_core),
    .enable      (sum_update),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  // COEFFICIENT
  logic [23:0] theta;
  logic [17:0] magnitude;
  logic [17:0] magnitude_q;
  logic [17:0] coef_i;
  logic [17:0] coef_q;

  phase_offset u_phase_offset (
    .clk_stage (clk_stage[3:1]),
    .freq      (freq_q),
    .delay     (delay_q),
    .phase     (phase_q),
    .theta     (theta)
  );

  gain_scale u_gain_scale (
    .clk_stage (clk_stage[2:1]),
    .gain      (gain_q),
    .magnitude (magnitude)
  );

  always_ff @(posedge clk_stage[3]) begin
    magnitude_q <= magnitude;
  end

  cordic u_cordic (
    .clk_stage (clk_stage[MULTIPLY_CYCLE:4]),
    .magnitude (magnitude_q),
    .theta     (theta),
    .coef_i    (coef_i),
    .coef_q    (coef_q)
  );

  // INTERPOLATION
  // The filter's input register takes hist_data ten cycles after the record
  // register, so the taps and bank are held one cycle after fd_coeff.
  logic [17:0] tap_coef [4];
  logic [17:0] tap_coef_q [4];
  logic [1:0]  tap_bank_q;
  logic [17:0] filtered_i;
  logic [17:0] filtered_q;

  fd_coeff #(.TAPS(TAPS)) u_fd_coeff (
    .clk_stage (clk_stage[8:1]),
    .fraction  (delay_q[25:10]),
    .coef      (tap_coef)
  );

  pipe_delay #(.WIDTH(2), .DEPTH(9)) u_bank_delay (
    .clk_stage (clk_stage[9:1]),
    .data_in   (bank_q),
    .data_out  (tap_bank_q)
  );

  always_ff @(posedge clk_stage[9]) begin
    tap_coef_q <= tap_coef;
  end

  fd_filter #(.TAPS(TAPS)) u_fd_filter (
    .clk_stage  (clk_stage[MULTIPLY_CYCLE:10]),
    .hist_data  (hist_data),
    .coef       (tap_coef_q),
    .bank       (tap_bank_q),
    .filtered_i (filtered_i),
    .filtered_q (filtered_q)
  );

  // PATH SUM
  logic        sum_done;
  logic [39:0] sum_i;
  logic [39:0] sum_q;

  path_mac u_path_mac (
    .clk           (clk_gated),
    .clk_stage     (clk_stage[STAGES:MULTIPLY_CYCLE+1]),
    .clk_sum       (clk_sum),
    .rst_n         (rst_core_n),
    .in_valid      (tag_q[MULTIPLY_CYCLE][2]),
    .in_first      (tag_q[MULTIPLY_CYCLE][1]),
    .in_last       (tag_q[MULTIPLY_CYCLE][0]),
    .filtered_i    (filtered_i),
    .filtered_q    (filtered_q),
    .coef_i        (coef_i),
    .coef_q        (coef_q),
    .product_valid (product_valid),
    .sum_update    (sum_update),
    .sum_done      (sum_done),
    .sum_i         (sum_i),
    .sum_q         (sum_q)
  );

  // OUTPUT
  logic word_loading;

  output_fifo u_output_fifo (
    .clk_free        (clk_core),
    .clk_core        (clk_gated),
    .smp_clk         (smp_clk),
    .rst_fifo_core_n (fifo_core_run),
    .rst_fifo_smp_n  (rst_fifo_smp_n),
    .rst_smp_n       (rst_smp_n),
    .fifo_smp_run    (fifo_smp_run),
    .write_allowed   (fifo_write_allowed),
    .sum_done        (sum_done),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .word_loading    (word_loading),
    .stat_overflow   (stat_overflow),
    .stat_clamp      (stat_clamp),
    .iq_out_valid    (iq_out_valid),
    .iq_out_ready    (iq_out_ready),
    .iq_out_data     (iq_out_data),
    .scan_en         (scan_en)
  );

  // TEST
  logic unused_inputs;

  assign unused_inputs = ^{scan_mode, scan_in, rec_path};
  assign scan_out = '0;

  // CHECKS
  // The record register and the path sum are 17 cycles apart, so the sum
  // loads exactly 17 cycles after a record is taken at the ports.
  logic [16:0] accept_history;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      accept_history <= '0;
    end else begin
      accept_history <= {accept_history[15:0], record_accept};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      assert (sum_update == accept_history[16])
        else $error("zomba_lane: path sum load is not 17 cycles after its record");
      // The gate follows the enable one cycle late.
      assert (!(rec_valid && rec_first) || cfg_enable == enable_q)
        else $error("zomba_lane: cfg_enable changed in the cycle of a first record");
      // The valid registers behind the stage, sum and word gates are on
      // clk_gated, which must stay open until they have cleared.
      assert (!(|stage_enable || sum_update || sum_done || word_loading) || gate_enable)
        else $error("zomba_lane: a stage or word gate is enabled while clk_gated is stopped");
    end
  end

  // The top drops every period that may not be written by holding the core side in reset, so a
  // path sum never meets a FIFO that is still coming out of reset, where each lane would decide
  // alone. Only a sum in the cycle in which a reset is asserted finds the write refused.
  sum_meets_writable_fifo: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    sum_done |-> fifo_write_allowed || (!rst_fifo_core_n && $past(rst_fifo_core_n)));

endmodule
