`timescale 1ns/1ps

module reset_short_gls_tb;

  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] ENABLE_ADDRESS = 12'h020;
  localparam logic [11:0] FREQ_ADDRESS = 12'h040;
  localparam logic [7:0]  ENABLE_VALUE = 8'hA5;
  localparam int CARRIERS = 8;
  localparam int SETTLE_CYCLES = 12;

  // Inputs of the hclk and clk_core domains change this long after the port edge, which puts them
  // inside the window that the constraints give against the internal clock pins.
  localparam real HOST_DRIVE_NS = 0.8;
  localparam real CORE_DRIVE_NS = 0.45;

  // DUT PORTS
  logic         clk_core = 1'b0;
  logic         smp_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_smp_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [17:0]  scan_out;
  logic [7:0]   iq_in_ready;
  logic         timebase_strobe = 1'b0;
  logic [7:0]   iq_out_valid;
  logic [255:0] iq_out_data;

  zomba_fe dut (
    .clk_core        (clk_core),
    .smp_clk         (smp_clk),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_smp_n       (rst_smp_n),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (18'd0),
    .scan_out        (scan_out),
    .iq_in_valid     (8'd0),
    .iq_in_ready     (iq_in_ready),
    .iq_in_data      (256'd0),
    .timebase_strobe (timebase_strobe),
    .iq_out_valid    (iq_out_valid),
    .iq_out_ready    (8'hFF),
    .iq_out_data     (iq_out_data)
  );

  // OBSERVED REGISTERS
  // The configuration as the lanes receive it, and the page, reset copy, gate enable and
  // synchronizer output by their flops in the routed netlist (outputs are QN).
  wire [7:0] lane_enable = {dut.u_lane_7.cfg_enable, dut.u_lane_6.cfg_enable, dut.u_lane_5.cfg_enable,
                            dut.u_lane_4.cfg_enable, dut.u_lane_3.cfg_enable, dut.u_lane_2.cfg_enable,
                            dut.u_lane_1.cfg_enable, dut.u_lane_0.cfg_enable};
  wire [33:0] lane_freq [CARRIERS];
  assign lane_freq[0] = dut.u_lane_0.cfg_freq;
  assign lane_freq[1] = dut.u_lane_1.cfg_freq;
  assign lane_freq[2] = dut.u_lane_2.cfg_freq;
  assign lane_freq[3] = dut.u_lane_3.cfg_freq;
  assign lane_freq[4] = dut.u_lane_4.cfg_freq;
  assign lane_freq[5] = dut.u_lane_5.cfg_freq;
  assign lane_freq[6] = dut.u_lane_6.cfg_freq;
  assign lane_freq[7] = dut.u_lane_7.cfg_freq;

  wire active_page    = !dut.\u_core_regs.active_page$_SDFFE_PP0P_ .QN;
  wire config_load    = !dut.\u_core_regs.config_load$_SDFF_PP1_ .QN;
  wire config_reset_n = !dut.\u_core_regs.config_reset_n$_DFF_P_ .QN;
  wire sync_reset_n   = !dut.\u_reset_core.stage2$_DFF_PN0_ .QN;

  // CLOCKS
  real core_period_ns = 0.8889;
  real core_low_ns;
  real core_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8889;
    core_low_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_high_ns = $rtoi(core_period_ns * 1000.0 + 0.5) / 1000.0 - core_low_ns;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #0.7;
    forever begin
      #2.034 smp_clk = 1'b1;
      #2.035 smp_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  // CHECK REPORTING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
  endtask

  // AHB MASTER
  // One transfer at a time: address phase, then data phase, each held until hreadyout is high.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error);
    @(posedge hclk);
    #(HOST_DRIVE_NS);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #(HOST_DRIVE_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'd0;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b1, address, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("AHB write 0x%03h: ERROR response", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("AHB read 0x%03h: ERROR response", address));
  endtask

  // CONFIGURATION
  function automatic logic [33:0] freq_value(int k);
    logic [31:0] low;
    logic [1:0] high;
    low = 32'h9E3779B1 ^ (32'h01010101 * (k + 1));
    high = 2'(k % 3 + 1);
    return {high, low};
  endfunction

  task automatic stage_configuration();
    logic [33:0] freq;
    ahb_write(ENABLE_ADDRESS, {24'd0, ENABLE_VALUE});
    for (int k = 0; k < CARRIERS; k++) begin
      freq = freq_value(k);
      ahb_write(FREQ_ADDRESS + 12'(8 * k), freq[31:0]);
      ahb_write(FREQ_ADDRESS + 12'(8 * k + 4), {30'd0, freq[33:32]});
    end
  endtask

  // The commit applies at the next accepted strobe, and CTRL reads 0 once it has.
  task automatic commit(output bit done);
    logic [31:0] ctrl;
    ahb_write(CTRL_ADDRESS, 32'h1);
    repeat (6) @(posedge clk_core);
    #(CORE_DRIVE_NS);
    timebase_strobe = 1'b1;
    @(posedge clk_core);
    #(CORE_DRIVE_NS);
    timebase_strobe = 1'b0;
    done = 1'b0;
    for (int attempt = 0; attempt < 40 && !done; attempt++) begin
      ahb_read(CTRL_ADDRESS, ctrl);
      done = ctrl[0] === 1'b0;
    end
  endtask

  function automatic bit configuration_is(input bit loaded);
    bit match;
    match = active_page === loaded && lane_enable === (loaded ? ENABLE_VALUE : 8'h00);
    for (int k = 0; k < CARRIERS; k++)
      match &= lane_freq[k] === (loaded ? freq_value(k) : 34'd0);
    return match;
  endfunction

  function automatic string configuration_text();
    string text;
    text = $sformatf("page %b enable 0x%02h", active_page, lane_enable);
    for (int k = 0; k < CARRIERS; k++)
      text = {text, $sformatf(" freq%0d 0x%09h", k, lane_freq[k])};
    return text;
  endfunction

  // EDGES SEEN
  // Each clk_core port edge counts whether the gate enable and the late copy held the reset value
  // since the edge before, which tells at how many edges each took the reset.
  bit counting = 1'b0;
  int load_edges = 0;
  int copy_edges = 0;
  bit sync_seen = 1'b0;

  always @(posedge clk_core) begin
    if (counting) begin
      load_edges += config_load === 1'b1;
      copy_edges += config_reset_n === 1'b0;
    end
  end

  always @(negedge sync_reset_n)
    if (counting)
      sync_seen = 1'b1;

  // SHORT PULSE CASES
  // The widest pulse is one clk_core period, set in the main block.
  int widths_ps [5] = '{120, 250, 450, 650, 0};
  int step_ps = 25;
  int cases = 0;
  int single_edge_cases = 0;
  int failed_cases = 0;

  // A long reset brings a failed case back to the power-on state before the next one.
  task automatic recover();
    @(posedge clk_core);
    #(CORE_DRIVE_NS);
    rst_core_n = 1'b0;
    repeat (20) @(posedge clk_core);
    #(CORE_DRIVE_NS);
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);
  endtask

  task automatic run_case(input int width_ps, input int offset_ps);
    bit done;
    string label;
    label = $sformatf("width %0d ps, start %0d ps after a clk_core port edge", width_ps, offset_ps);
    cases++;

    commit(done);
    repeat (4) @(posedge clk_core);
    if (!done || !configuration_is(1'b1)) begin
      failed_cases++;
      fail($sformatf("%s: commit did not load the configuration: %s", label, configuration_text()));
      recover();
      return;
    end

    load_edges = 0;
    copy_edges = 0;
    sync_seen = 1'b0;
    counting = 1'b1;
    @(posedge clk_core);
    #(offset_ps / 1000.0);
    label = {label, $sformatf(" at %0.3f ns", $realtime)};
    rst_core_n = 1'b0;
    #(width_ps / 1000.0);
    rst_core_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    counting = 1'b0;

    checks++;
    if (load_edges == 1)
      single_edge_cases++;
    if (!sync_seen) begin
      failed_cases++;
      fail($sformatf("%s: the synchronizer did not assert", label));
      recover();
    end else if (!configuration_is(1'b0)) begin
      failed_cases++;
      fail($sformatf("%s: gate enable set at %0d edges, late copy low at %0d: configuration kept: %s", label,
                     load_edges, copy_edges, configuration_text()));
      recover();
    end else begin
      $display("case %0d: %s: gate enable set at %0d edges, late copy low at %0d, configuration reset", cases,
               label, load_edges, copy_edges);
    end
  endtask

  // MAIN
  initial begin
    if ($value$plusargs("step_ps=%d", step_ps) && step_ps <= 0)
      step_ps = 25;
    widths_ps[4] = $rtoi(core_period_ns * 1000.0 + 0.5);
    $display("short core reset on the routed top, clk_core period %0.4f ns", core_period_ns);

    repeat (20) @(posedge clk_core);
    #(CORE_DRIVE_NS);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    @(posedge hclk);
    #(HOST_DRIVE_NS);
    hresetn = 1'b1;
    repeat (40) @(posedge clk_core);

    if (!configuration_is(1'b0))
      fail($sformatf("configuration after the power-on reset: %s", configuration_text()));
    stage_configuration();

    foreach (widths_ps[w])
      for (int offset_ps = 0; offset_ps < $rtoi(core_period_ns * 1000.0); offset_ps += step_ps)
        run_case(widths_ps[w], offset_ps);

    $display("cases %0d, configuration reset in %0d, reset seen by the gate enable at one edge only in %0d",
             cases, cases - failed_cases, single_edge_cases);
    // A sweep in which no pulse reached the gate enable at one edge only has not exercised the
    // late copy, so it cannot pass.
    if (single_edge_cases == 0)
      fail("no case reached the gate enable at one edge only");
    if (errors == 0 && cases > 0 && checks == cases)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
