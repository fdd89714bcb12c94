// Zomba-FE top level: eight carrier lanes around a shared path engine and history.
module zomba_fe (
  // clocks and resets
  input  logic         clk_core,
  input  logic         smp_clk,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_smp_n,
  input  logic         hresetn,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,

  // input streams
  input  logic [7:0]   iq_in_valid,
  output logic [7:0]   iq_in_ready,
  input  logic [255:0] iq_in_data,

  // strobe
  input  logic         timebase_strobe,

  // output streams
  output logic [7:0]   iq_out_valid,
  input  logic [7:0]   iq_out_ready,
  output logic [255:0] iq_out_data
);

  // CLOCK CONTROLLERS
  logic clk_core_tree;
  logic smp_clk_tree;
  logic hclk_tree;

  clock_controller u_clock_core (
    .func_clk  (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_core_tree)
  );

  clock_controller u_clock_sample (
    .func_clk  (smp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (smp_clk_tree)
  );

  clock_controller u_clock_host (
    .func_clk  (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (hclk_tree)
  );

  // RESET SYNCHRONIZERS
  logic rst_either_n;
  logic rst_core_sync_n;
  logic rst_smp_sync_n;
  logic smp_rst_core_n;
  logic rst_fifo_core_n;
  logic rst_fifo_smp_n;
  logic core_rst_hclk_async_n;
  logic core_rst_hclk_n;
  logic smp_rst_hclk_n;

  // Both sides of every asynchronous FIFO are held while either domain is in reset.
  assign rst_either_n = rst_core_n & rst_smp_n;

  zomba_reset_sync u_reset_core (
    .clk       (clk_core_tree),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_core_sync_n)
  );

  zomba_reset_sync u_reset_sample (
    .clk       (smp_clk_tree),
    .rst_in_n  (rst_smp_n),
    .rst_out_n (rst_smp_sync_n)
  );

  zomba_reset_sync u_reset_fifo_core (
    .clk       (clk_core_tree),
    .rst_in_n  (rst_either_n),
    .rst_out_n (rst_fifo_core_n)
  );

  zomba_reset_sync u_reset_sample_core (
    .clk       (clk_core_tree),
    .rst_in_n  (rst_smp_n),
    .rst_out_n (smp_rst_core_n)
  );

  zomba_reset_sync u_reset_fifo_sample (
    .clk       (smp_clk_tree),
    .rst_in_n  (rst_either_n),
    .rst_out_n (rst_fifo_smp_n)
  );

  zomba_reset_sync u_reset_core_host (
    .clk       (hclk_tree),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_hclk_async_n)
  );

  // The AHB slave and the host bridge read the core reset from this one register, which takes its
  // assertion at a single hclk edge, so that every flop of a decision on a transfer sees the reset
  // alike. STATUS.CORE_RESET shows the same copy. A copy that goes metastable at the assertion has
  // the rest of the hclk cycle to settle before any decision reads it.
  always_ff @(posedge hclk_tree) begin
    core_rst_hclk_n <= core_rst_hclk_async_n;
  end

  zomba_reset_sync u_reset_sample_host (
    .clk       (hclk_tree),
    .rst_in_n  (rst_smp_n),
    .rst_out_n (smp_rst_hclk_n)
  );

  // HOST SIDE
  logic           bridge_start;
  logic           bridge_load;
  logic           bridge_write;
  logic [11:0]    bridge_addr;
  logic [45:0]    bridge_wdata;
  logic           bridge_ready;
  logic           bridge_resp_valid;
  logic [45:0]    bridge_resp_rdata;
  logic           commit_request;
  logic           commit_page;
  logic           commit_done;
  logic           active_page;
  logic [7:0]     staged_enable;
  logic [8*34-1:0] staged_freq;
  logic           core_req_valid;
  logic           core_req_write;
  logic [11:0]    core_req_addr;
  logic [45:0]    core_req_wdata;
  logic           core_resp_valid;
  logic [45:0]    core_resp_rdata;

  ahb_regs u_ahb_regs (
    .hclk              (hclk_tree),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .core_rst_hclk_n   (core_rst_hclk_n),
    .smp_rst_hclk_n    (smp_rst_hclk_n),
    .bridge_start      (bridge_start),
    .bridge_load       (bridge_load),
    .bridge_write      (bridge_write),
    .bridge_addr       (bridge_addr),
    .bridge_wdata      (bridge_wdata),
    .bridge_ready      (bridge_ready),
    .bridge_resp_valid (bridge_resp_valid),
    .bridge_resp_rdata (bridge_resp_rdata),
    .commit_request    (commit_request),
    .commit_page       (commit_page),
    .commit_done       (commit_done),
    .active_page       (active_page),
    .staged_enable     (staged_enable),
    .staged_freq       (staged_freq)
  );

  host_bridge u_host_bridge (
    .hclk            (hclk_tree),
    .core_rst_hclk_n (core_rst_hclk_n),
    .scan_en         (scan_en),
    .load            (bridge_load),
    .start           (bridge_start),
    .write           (bridge_write),
    .addr            (bridge_addr),
    .wdata           (bridge_wdata),
    .ready           (bridge_ready),
    .resp_valid      (bridge_resp_valid),
    .resp_rdata      (bridge_resp_rdata),
    .clk_core        (clk_core_tree),
    .rst_core_n      (rst_core_sync_n),
    .core_req_valid  (core_req_valid),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_resp_valid (core_resp_valid),
    .core_resp_rdata (core_resp_rdata)
  );

  logic           period_start;
  logic           period_accept;
  logic           strobe_overrun;
  logic [15:0]    path_clamp;
  logic [7:0]     carrier_underrun;
  logic [7:0]     lane_overflow;
  logic [7:0]     lane_saturate;
  logic [7:0]     cfg_enable;
  logic [8*34-1:0] cfg_freq;
  logic           host_rf_req;
  logic           host_rf_write;
  logic           host_rf_page;
  logic [1:0]     host_rf_field;
  logic [3:0]     host_rf_path;
  logic [45:0]    host_rf_wdata;
  logic           host_rf_done;
  logic [45:0]    host_rf_rdata;

  core_regs u_core_regs (
    .clk_core         (clk_core_tree),
    .rst_core_n       (rst_core_sync_n),
    .scan_en          (scan_en),
    .core_req_valid   (core_req_valid),
    .core_req_write   (core_req_write),
    .core_req_addr    (core_req_addr),
    .core_req_wdata   (core_req_wdata),
    .core_resp_valid  (core_resp_valid),
    .core_resp_rdata  (core_resp_rdata),
    .period_start     (period_start),
    .period_accept    (period_accept),
    .strobe_overrun   (strobe_overrun),
    .path_clamp       (path_clamp),
    .carrier_underrun (carrier_underrun),
    .lane_overflow    (lane_overflow),
    .lane_saturate    (lane_saturate),
    .staged_enable    (staged_enable),
    .staged_freq      (staged_freq),
    .commit_request   (commit_request),
    .commit_page      (commit_page),
    .commit_done      (commit_done),
    .active_page      (active_page),
    .cfg_enable       (cfg_enable),
    .cfg_freq         (cfg_freq),
    .host_rf_req      (host_rf_req),
    .host_rf_write    (host_rf_write),
    .host_rf_page     (host_rf_page),
    .host_rf_field    (host_rf_field),
    .host_rf_path     (host_rf_path),
    .host_rf_wdata    (host_rf_wdata),
    .host_rf_done     (host_rf_done),
    .host_rf_rdata    (host_rf_rdata)
  );

  // STROBE AND PATH ENGINE
  logic        strobe_rise;
  logic        rec_valid;
  logic        rec_first;
  logic        rec_last;
  logic [3:0]  rec_path;
  logic [35:0] rec_delay;
  logic [1:0]  rec_bank;
  logic [15:0] rec_gain;
  logic [23:0] rec_phase;
  logic        hist_read;
  logic        hist_write;
  logic        hist_write_early;
  logic [31:0] hist_address;
  logic [3:0]  hist_zero;

  strobe_in u_strobe_in (
    .clk_core        (clk_core_tree),
    .rst_core_n      (rst_core_sync_n),
    .timebase_strobe (timebase_strobe),
    .strobe_rise     (strobe_rise)
  );

  path_engine u_path_engine (
    .clk_core         (clk_core_tree),
    .rst_core_n       (rst_core_sync_n),
    .scan_en          (scan_en),
    .strobe_rise      (strobe_rise),
    .period_start     (period_start),
    .period_accept    (period_accept),
    .strobe_overrun   (strobe_overrun),
    .path_clamp       (path_clamp),
    .active_page      (active_page),
    .host_rf_req      (host_rf_req),
    .host_rf_write    (host_rf_write),
    .host_rf_page     (host_rf_page),
    .host_rf_field    (host_rf_field),
    .host_rf_path     (host_rf_path),
    .host_rf_wdata    (host_rf_wdata),
    .host_rf_done     (host_rf_done),
    .host_rf_rdata    (host_rf_rdata),
    .rec_valid        (rec_valid),
    .rec_first        (rec_first),
    .rec_last         (rec_last),
    .rec_path         (rec_path),
    .rec_delay        (rec_delay),
    .rec_bank         (rec_bank),
    .rec_gain         (rec_gain),
    .rec_phase        (rec_phase),
    .hist_read        (hist_read),
    .hist_write       (hist_write),
    .hist_write_early (hist_write_early),
    .hist_address     (hist_address),
    .hist_zero        (hist_zero)
  );

  // INPUT BUFFERS AND HISTORY
  logic [31:0]  sample    [8];
  logic [127:0] bank_data [8];
  logic [3:0]   bank_zero [8];
  logic [127:0] hist_data [8];
  logic [7:0]   carrier_primed;
  logic [7:0]   carrier_started;
  logic         start_ready;

  // Traffic starts at one strobe for every carrier
  assign start_ready = &carrier_primed;

  for (genvar k = 0; k < 8; k++) begin : gen_carrier
    input_buffer u_input_buffer (
      .smp_clk         (smp_clk_tree),
      .clk_core        (clk_core_tree),
      .rst_fifo_smp_n  (rst_fifo_smp_n),
      .rst_fifo_core_n (rst_fifo_core_n),
      .scan_en         (scan_en),
      .iq_in_valid     (iq_in_valid[k]),
      .iq_in_ready     (iq_in_ready[k]),
      .iq_in_data      (iq_in_data[32*k +: 32]),
      .pop             (period_start),
      .start_ready     (start_ready),
      .primed          (carrier_primed[k]),
      .started         (carrier_started[k]),
      .sample          (sample[k]),
      .underrun        (carrier_underrun[k])
    );

    history u_history (
      .clk_core         (clk_core_tree),
      .rst_core_n       (rst_core_sync_n),
      .scan_en          (scan_en),
      .hist_read        (hist_read),
      .hist_write       (hist_write),
      .hist_write_early (hist_write_early),
      .hist_address     (hist_address),
      .hist_zero        (hist_zero),
      .write_sample     (sample[k]),
      .bank_data        (bank_data[k]),
      .bank_zero        (bank_zero[k])
    );

    // Taps before the first written sample read as zero
    for (genvar b = 0; b < 4; b++) begin : gen_bank
      assign hist_data[k][32*b +: 32] = bank_data[k][32*b +: 32] & {32{~bank_zero[k][b]}};
    end
  end

  // OUTPUT START
  // After a sample reset no lane writes until the start, which pops input sample 0 of every
  // carrier. One register decides it for all lanes: it holds their core sides in reset from the
  // clk_core edge after the assertion until two cycles after the start's pop. The periods that
  // the lanes have taken are dropped at that edge in every lane, and the first period that any
  // lane takes is the start's.
  logic outputs_held;

  always_ff @(posedge clk_core_tree) begin
    if (!smp_rst_core_n) begin
      outputs_held <= 1'b1;
    end else if (&carrier_started) begin
      outputs_held <= 1'b0;
    end
  end

  // LANE RESET SYNCHRONIZERS
  // Each lane has its own core-side synchronizers, placed beside it, so that the reset wire
  // from a synchronizer to a far lane stays short. They assert with the raw reset, as the
  // shared ones do, and release on the same clk_core edge.
  logic [7:0] lane_rst_sync_n;
  logic [7:0] lane_rst_core_n;
  logic [7:0] lane_rst_fifo_core_n;

  for (genvar k = 0; k < 8; k++) begin : gen_lane_reset
    zomba_reset_sync u_reset_core (
      .clk       (clk_core_tree),
      .rst_in_n  (rst_core_n),
      .rst_out_n (lane_rst_sync_n[k])
    );

    zomba_reset_sync u_reset_fifo_core (
      .clk       (clk_core_tree),
      .rst_in_n  (rst_either_n),
      .rst_out_n (lane_rst_fifo_core_n[k])
    );
  end

  assign lane_rst_core_n = lane_rst_sync_n & {8{!outputs_held}};

  // LANES
  zomba_lane u_lane_0 (
    .clk_core        (clk_core_tree),
    .smp_clk         (smp_clk_tree),
    .rst_core_n      (lane_rst_core_n[0]),
    .rst_smp_n       (rst_smp_sync_n),
    .rst_fifo_core_n (lane_rst_fifo_core_n[0]),
    .rst_fifo_smp_n  (rst_fifo_smp_n),
    .rec_valid       (rec_valid),
    .rec_first       (rec_first),
    .rec_last        (rec_last),
    .rec_path        (rec_path),
    .rec_delay       (rec_delay),
    .rec_bank        (rec_bank),
    .rec_gain        (rec_gain),
    .rec_phase       (rec_phase),
    .hist_data       (hist_data[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_freq        (cfg_freq[33:0]),
    .stat_overflow   (lane_overflow[0]),
    .stat_clamp      (lane_saturate[0]),
    .iq_out_valid    (iq_out_valid[0]),
    .iq_out_ready    (iq_out_ready[0]),
    .iq_out_data     (iq_out_data[31:0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  zomba_lane u_lane_1 (
    .clk_core        (clk_core_tree),
    .smp_clk         (smp_clk_tree),
    .rst_core_n      (lane_rst_core_n[1]),
    .rst_smp_n       (rst_smp_sync_n),
    .rst_fifo_core_n (lane_rst_fifo_core_n[1]),
    .rst_fifo_smp_n  (rst_fifo_smp_n),
    .rec_valid       (rec_valid),
    .rec_first       (rec_first),
    .rec_last        (rec_last),
    .rec_path        (rec_path),
    .rec_delay       (rec_delay),
    .rec_bank        (rec_bank),
    .rec_gain        (rec_gain),
    .rec_phase       (rec_phase),
    .hist_data       (hist_data[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_freq        (cfg_freq[67:34]),
    .stat_overflow   (lane_overflow[1]),
    .stat_clamp      (lane_saturate[1]),
    .iq_out_valid    (iq_out_valid[1]),
    .iq_out_ready    (iq_out_ready[1]),
    .iq_out_data     (iq_out_data[63:32]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  zomba_lane u_lane_2 (
    .clk_core        (clk_core_tree),
    .smp_clk         (smp_clk_tree),
    .rst_core_n      (lane_rst_core_n[2]),
    .rst_smp_n       (rst_smp_sync_n),
    .rst_fifo_core_n (lane_rst_fifo_core_n[2]),
    .rst_fifo_smp_n  (rst_fifo_smp_n),
    .rec_valid       (rec_valid),
    .rec_first       (rec_first),
    .rec_last        (rec_last),
    .rec_path        (rec_path),
    .rec_delay       (rec_delay),
    .rec_bank        (rec_bank),
    .rec_gain        (rec_gain),
    .rec_phase       (rec_phase),
    .hist_data       (hist_data[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_freq        (cfg_freq[101:68]),
    .stat_overflow   (lane_overflow[2]),
    .stat_clamp      (lane_saturate[2]),
    .iq_out_valid    (iq_out_valid[2]),
    .iq_out_ready    (iq_out_ready[2]),
    .iq_out_data     (iq_out_data[95:64]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  zomba_lane u_lane_3 (
    .clk_core        (clk_core_tree),
    .smp_clk         (smp_clk_tree),
    .rst_core_n      (lane_rst_core_n[3]),
    .rst_smp_n       (rst_smp_sync_n),
    .rst_fifo_core_n (lane_rst_fifo_core_n[3]),
    .rst_fifo_smp_n  (rst_fifo_smp_n),
    .rec_valid       (rec_valid),
    .rec_first       (rec_first),
    .rec_last        (rec_last),
    .rec_path        (rec_path),
    .rec_delay       (rec_delay),
    .rec_bank        (rec_bank),
    .rec_gain        (rec_gain),
    .rec_phase       (rec_phase),
    .hist_data       (hist_data[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_freq        (cfg_freq[135:102]),
    .stat_overflow   (lane_overflow[3]),
    .stat_clamp      (lane_saturate[3]),
    .iq_out_valid    (iq_out_valid[3]),
    .iq_out_ready    (iq_out_ready[3]),
    .iq_out_data     (iq_out_data[127:96]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  zomba_lane u_lane_4 (
    .clk_core        (clk_core_tree),
    .smp_clk         (smp_clk_tree),
    .rst_core_n      (lane_rst_core_n[4]),
    .rst_smp_n       (rst_smp_sync_n),
    .rst_fifo_core_n (lane_rst_fifo_core_n[4]),
    .rst_fifo_smp_n  (rst_fifo_smp_n),
    .rec_valid       (rec_valid),
    .rec_first       (rec_first),
    .rec_last        (rec_last),
    .rec_path        (rec_path),
    .rec_delay       (rec_delay),
    .rec_bank        (rec_bank),
    .rec_gain        (rec_gain),
    .rec_phase       (rec_phase),
    .hist_data       (hist_data[4]),
    .cfg_enable      (cfg_enable[4]),
    .cfg_freq        (cfg_freq[169:136]),
    .stat_overflow   (lane_overflow[4]),
    .stat_clamp      (lane_saturate[4]),
    .iq_out_valid    (iq_out_valid[4]),
    .iq_out_ready    (iq_out_ready[4]),
    .iq_out_data     (iq_out_data[159:128]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  zomba_lane u_lane_5 (
    .clk_core        (clk_core_tree),
    .smp_clk         (smp_clk_tree),
    .rst_core_n      (lane_rst_core_n[5]),
    .rst_smp_n       (rst_smp_sync_n),
    .rst_fifo_core_n (lane_rst_fifo_core_n[5]),
    .rst_fifo_smp_n  (rst_fifo_smp_n),
    .rec_valid       (rec_valid),
    .rec_first       (rec_first),
    .rec_last        (rec_last),
    .rec_path        (rec_path),
    .rec_delay       (rec_delay),
    .rec_bank        (rec_bank),
    .rec_gain        (rec_gain),
    .rec_phase       (rec_phase),
    .hist_data       (hist_data[5]),
    .cfg_enable      (cfg_enable[5]),
    .cfg_freq        (cfg_freq[203:170]),
    .stat_overflow   (lane_overflow[5]),
    .stat_clamp      (lane_saturate[5]),
    .iq_out_valid    (iq_out_valid[5]),
    .iq_out_ready    (iq_out_ready[5]),
    .iq_out_data     (iq_out_data[191:160]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  zomba_lane u_lane_6 (
    .clk_core        (clk_core_tree),
    .smp_clk         (smp_clk_tree),
    .rst_core_n      (lane_rst_core_n[6]),
    .rst_smp_n       (rst_smp_sync_n),
    .rst_fifo_core_n (lane_rst_fifo_core_n[6]),
    .rst_fifo_smp_n  (rst_fifo_smp_n),
    .rec_valid       (rec_valid),
    .rec_first       (rec_first),
    .rec_last        (rec_last),
    .rec_path        (rec_path),
    .rec_delay       (rec_delay),
    .rec_bank        (rec_bank),
    .rec_gain        (rec_gain),
    .rec_phase       (rec_phase),
    .hist_data       (hist_data[6]),
    .cfg_enable      (cfg_enable[6]),
    .cfg_freq        (cfg_freq[237:204]),
    .stat_overflow   (lane_overflow[6]),
    .stat_clamp      (lane_saturate[6]),
    .iq_out_valid    (iq_out_valid[6]),
    .iq_out_ready    (iq_out_ready[6]),
    .iq_out_data     (iq_out_data[223:192]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  zomba_lane u_lane_7 (
    .clk_core        (clk_core_tree),
    .smp_clk         (smp_clk_tree),
    .rst_core_n      (lane_rst_core_n[7]),
    .rst_smp_n       (rst_smp_sync_n),
    .rst_fifo_core_n (lane_rst_fifo_core_n[7]),
    .rst_fifo_smp_n  (rst_fifo_smp_n),
    .rec_valid       (rec_valid),
    .rec_first       (rec_first),
    .rec_last        (rec_last),
    .rec_path        (rec_path),
    .rec_delay       (rec_delay),
    .rec_bank        (rec_bank),
    .rec_gain        (rec_gain),
    .rec_phase       (rec_phase),
    .hist_data       (hist_data[7]),
    .cfg_enable      (cfg_enable[7]),
    .cfg_freq        (cfg_freq[271:238]),
    .stat_overflow   (lane_overflow[7]),
    .stat_clamp      (lane_saturate[7]),
    .iq_out_valid    (iq_out_valid[7]),
    .iq_out_ready    (iq_out_ready[7]),
    .iq_out_data     (iq_out_data[255:224]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );

  // Chains 16 and 17 are stitched when scan is inserted
  assign scan_out[17:16] = 2'b00;

endmodule
