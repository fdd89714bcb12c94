// The eight input buffers with the start condition and reset synchronizers of the top.
module buffers_in_top (
  input  logic         smp_clk,
  input  logic         clk_core,
  input  logic         rst_either_n,
  input  logic [7:0]   iq_in_valid,
  output logic [7:0]   iq_in_ready,
  input  logic [255:0] iq_in_data,
  input  logic         period_start,
  output logic [7:0]   carrier_primed,
  output logic [255:0] samples,
  output logic [7:0]   carrier_underrun
);

  // RESETS
  logic rst_fifo_smp_n;
  logic rst_fifo_core_n;

  zomba_reset_sync u_reset_fifo_core (
    .clk       (clk_core),
    .rst_in_n  (rst_either_n),
    .rst_out_n (rst_fifo_core_n)
  );

  zomba_reset_sync u_reset_fifo_sample (
    .clk       (smp_clk),
    .rst_in_n  (rst_either_n),
    .rst_out_n (rst_fifo_smp_n)
  );

  // BUFFERS
  // Carrier 6 stands apart, so that the mutated copy replaces it alone.
  logic start_ready;

  assign start_ready = &carrier_primed;

  for (genvar k = 0; k < 8; k++) begin : gen_carrier
    if (k != 6) begin : gen_other
      input_buffer u_input_buffer (
        .smp_clk         (smp_clk),
        .clk_core        (clk_core),
        .rst_fifo_smp_n  (rst_fifo_smp_n),
        .rst_fifo_core_n (rst_fifo_core_n),
        .scan_en         (1'b0),
        .iq_in_valid     (iq_in_valid[k]),
        .iq_in_ready     (iq_in_ready[k]),
        .iq_in_data      (iq_in_data[32*k +: 32]),
        .pop             (period_start),
        .start_ready     (start_ready),
        .primed          (carrier_primed[k]),
        .sample          (samples[32*k +: 32]),
        .underrun        (carrier_underrun[k])
      );
    end
  end

  input_buffer u_carrier_6 (
    .smp_clk         (smp_clk),
    .clk_core        (clk_core),
    .rst_fifo_smp_n  (rst_fifo_smp_n),
    .rst_fifo_core_n (rst_fifo_core_n),
    .scan_en         (1'b0),
    .iq_in_valid     (iq_in_valid[6]),
    .iq_in_ready     (iq_in_ready[6]),
    .iq_in_data      (iq_in_data[32*6 +: 32]),
    .pop             (period_start),
    .start_ready     (start_ready),
    .primed          (carrier_primed[6]),
    .sample          (samples[32*6 +: 32]),
    .underrun        (carrier_underrun[6])
  );

endmodule
