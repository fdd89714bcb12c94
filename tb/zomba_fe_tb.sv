`timescale 1ns/1ps

module zomba_fe_tb;

  // OPERATION CODES
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_STROBES     = 8'h01;
  localparam logic [7:0] OP_STROBE_JOIN = 8'h02;
  localparam logic [7:0] OP_STROBE_AT   = 8'h03;
  localparam logic [7:0] OP_IDLE        = 8'h04;
  localparam logic [7:0] OP_AHB         = 8'h05;
  localparam logic [7:0] OP_POLL        = 8'h06;
  localparam logic [7:0] OP_FEED_LIMIT  = 8'h07;
  localparam logic [7:0] OP_FEED_SET    = 8'h08;
  localparam logic [7:0] OP_FEED_SHIFT  = 8'h09;
  localparam logic [7:0] OP_OUT_READY   = 8'h0A;
  localparam logic [7:0] OP_OUT_SYNC    = 8'h0B;
  localparam logic [7:0] OP_DRAIN       = 8'h0C;
  localparam logic [7:0] OP_RESET       = 8'h0D;
  localparam logic [7:0] OP_COMMIT_PAIR = 8'h0E;
  localparam logic [7:0] OP_CARRY_READ  = 8'h0F;
  localparam logic [7:0] OP_COUNT_START = 8'h10;
  localparam logic [7:0] OP_COUNT_CHECK = 8'h11;
  localparam logic [7:0] OP_MEASURE     = 8'h12;
  localparam logic [7:0] OP_MARK        = 8'h13;
  localparam logic [7:0] OP_CAPTURE     = 8'h14;
  localparam logic [7:0] OP_FEED_SAME   = 8'h15;
  localparam logic [7:0] OP_STAGGER     = 8'h16;
  localparam logic [7:0] OP_SAME_CHECK  = 8'h17;
  localparam logic [7:0] OP_RESET_EDGE  = 8'h18;
  localparam logic [7:0] OP_SWEEP_READ  = 8'h19;
  localparam logic [7:0] OP_SMP_EDGE    = 8'h1A;
  localparam logic [7:0] OP_SATURATE_CHECK = 8'h1B;
  localparam logic [7:0] OP_STROBE_MIX  = 8'h1C;
  localparam logic [7:0] OP_FIELD_READ  = 8'h1D;
  localparam logic [7:0] OP_WAIT_LIMIT  = 8'h1E;
  localparam logic [7:0] OP_ORDER_START = 8'h30;
  localparam logic [7:0] OP_ORDER_CHECK = 8'h31;
  localparam logic [7:0] OP_RESET_PULSE = 8'h32;
  localparam logic [7:0] OP_COMMIT_RACE = 8'h33;
  localparam logic [7:0] OP_RACE_CHECK  = 8'h34;
  localparam logic [7:0] OP_RACE_COUNT  = 8'h35;

  localparam int OPS_MAX = 2048;
  localparam int LINES_MAX = 1024;
  localparam int QUEUE_MAX = 4096;
  localparam int CARRIERS = 8;
  localparam logic [31:0] CTRL_ADDRESS = 32'h004;
  localparam logic [31:0] OVERFLOW_ADDRESS = 32'h010;
  localparam logic [31:0] SATURATE_ADDRESS = 32'h014;
  localparam real WATCHDOG_NS = 250000.0;

  // DUT PORTS
  logic         clk_core = 1'b0;
  logic         smp_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_smp_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;
  logic [7:0]   iq_in_valid = '0;
  logic [7:0]   iq_in_ready;
  logic [255:0] iq_in_data = '0;
  logic         timebase_strobe = 1'b0;
  logic [7:0]   iq_out_valid;
  logic [7:0]   iq_out_ready = '0;
  logic [255:0] iq_out_data;

  assign hready = hreadyout;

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
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .iq_in_valid     (iq_in_valid),
    .iq_in_ready     (iq_in_ready),
    .iq_in_data      (iq_in_data),
    .timebase_strobe (timebase_strobe),
    .iq_out_valid    (iq_out_valid),
    .iq_out_ready    (iq_out_ready),
    .iq_out_data     (iq_out_data)
  );

  // CHECK REPORTING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("CHECK FAILED at %0t ps: %s", $time, message);
    if (errors == 200) begin
      $display("too many failed checks, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // CLOCKS
  real core_period_ns = 0.8889;
  real core_low_ns;
  real core_high_ns;
  int core_mhz;
  bit core_clock_set = 1'b0;

  // The grades run clk_core at a whole number of MHz, and the period given is rounded, so the
  // frequency is taken as the nearest whole MHz.
  task automatic set_core_clock();
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8889;
    core_low_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_high_ns = $rtoi(core_period_ns * 1000.0 + 0.5) / 1000.0 - core_low_ns;
    core_mhz = $rtoi(1000.0 / core_period_ns + 0.5);
    core_clock_set = 1'b1;
  endtask

  function automatic int core_cycles(real ns);
    return $rtoi($floor(ns / core_period_ns + 0.5));
  endfunction

  initial begin
    wait (core_clock_set);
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

  initial begin
    forever begin
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog expired at %0t ps", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // CASE FILES
  logic [191:0] ops [OPS_MAX];
  logic [279:0] expected [LINES_MAX];
  logic [7:0]   received [LINES_MAX];
  logic [31:0]  received_word [LINES_MAX][CARRIERS];
  string test_name;
  int total_lines = 0;

  function automatic logic exp_present(int line, int k);
    return expected[line][272 + k];
  endfunction

  function automatic logic exp_unknown(int line, int k);
    return expected[line][264 + k];
  endfunction

  function automatic logic exp_optional(int line, int k);
    return expected[line][256 + k];
  endfunction

  function automatic logic [31:0] exp_value(int line, int k);
    return expected[line][32 * k +: 32];
  endfunction

  // INPUT SAMPLES
  int unsigned same_from = 32'hFFFFFFFF;

  function automatic logic [31:0] input_sample(int carrier, int unsigned index, int shift);
    logic [31:0] x;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    int seed;
    seed = (index >= same_from) ? 0 : carrier;
    x = index * 32'h9E3779B1 + (seed + 1) * 32'h7F4A7C15;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    sample_i = $signed(x[31:16]) >>> shift;
    sample_q = $signed(x[15:0]) >>> shift;
    return {sample_i, sample_q};
  endfunction

  // STROBE ENGINE
  longint core_cycle = 0;
  int strobe_left = 0;
  int strobe_gap = 0;
  bit strobe_pattern = 1'b0;
  int pattern_position = 0;
  int since_strobe = 1000;
  int accepted_left = 0;
  int line_next = 0;
  int lines_emitted = 0;
  longint strobe_cycle [LINES_MAX];
  bit strobe_mixed = 1'b0;
  int mix_widest = 17;
  logic [15:0] mix_lfsr = 16'h1D2B;

  // STROBE PATTERN
  // The strobes keep the sample rate of 61.44 Msps on average: 512 of them in a whole number of
  // clk_core cycles of the pattern's clock (9,375 at 1125 MHz, 10,000 at 1200 MHz). The pattern
  // follows the run's own clock unless +pattern_mhz names another.
  localparam int SAMPLE_RATE_KHZ = 61440;
  localparam int PATTERN_STROBES = 512;
  localparam int SHORTEST_INTERVAL = 17;

  int pattern_mhz;
  int pattern_cycles;

  function automatic string set_pattern();
    longint cycles_khz;
    if (!$value$plusargs("pattern_mhz=%d", pattern_mhz))
      pattern_mhz = core_mhz;
    cycles_khz = longint'(pattern_mhz) * PATTERN_STROBES * 1000;
    if (pattern_mhz <= 0 || cycles_khz % SAMPLE_RATE_KHZ != 0)
      return $sformatf("%0d MHz gives no whole number of cycles for %0d strobes at %0d ksps", pattern_mhz,
                       PATTERN_STROBES, SAMPLE_RATE_KHZ);
    pattern_cycles = int'(cycles_khz / SAMPLE_RATE_KHZ);
    if (pattern_cycles < SHORTEST_INTERVAL * PATTERN_STROBES)
      return $sformatf("%0d cycles for %0d strobes come closer than the shortest interval of %0d cycles",
                       pattern_cycles, PATTERN_STROBES, SHORTEST_INTERVAL);
    return "";
  endfunction

  function automatic int pattern_gap(int position);
    return ((position + 1) * pattern_cycles) / PATTERN_STROBES - (position * pattern_cycles) / PATTERN_STROBES;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (since_strobe < 1000000)
      since_strobe++;
    timebase_strobe <= 1'b0;
    if (strobe_left > 0 && since_strobe >= strobe_gap) begin
      timebase_strobe <= 1'b1;
      since_strobe = 0;
      strobe_left--;
      if (accepted_left > 0) begin
        strobe_cycle[line_next] = core_cycle;
        line_next++;
        lines_emitted = line_next;
        accepted_left--;
      end
      if (strobe_pattern) begin
        pattern_position = (pattern_position + 1) % PATTERN_STROBES;
        strobe_gap = pattern_gap(pattern_position);
      end else if (strobe_mixed) begin
        mix_lfsr = {mix_lfsr[14:0], mix_lfsr[15] ^ mix_lfsr[13] ^ mix_lfsr[12] ^ mix_lfsr[10]};
        strobe_gap = mix_lfsr[0] ? SHORTEST_INTERVAL
                                 : SHORTEST_INTERVAL + 1 + int'(mix_lfsr[8:1]) % (mix_widest - SHORTEST_INTERVAL);
        strobe_mixed = strobe_left != 0;
      end
    end
  end

  // INPUT STREAMS
  int unsigned feed_index [CARRIERS];
  int unsigned feed_limit [CARRIERS];
  int shift_before [CARRIERS];
  int shift_after [CARRIERS];
  int unsigned shift_from [CARRIERS];
  bit feed_set_request [CARRIERS];
  int unsigned feed_set_value = 0;
  realtime first_taken [CARRIERS];

  initial begin
    for (int k = 0; k < CARRIERS; k++) begin
      feed_index[k] = 0;
      feed_limit[k] = 32'hFFFFFFFF;
      shift_before[k] = 2;
      shift_after[k] = 2;
      shift_from[k] = 0;
      feed_set_request[k] = 1'b0;
      first_taken[k] = 0.0;
    end
  end

  always @(posedge smp_clk) begin
    for (int k = 0; k < CARRIERS; k++) begin
      int shift;
      if (feed_set_request[k]) begin
        if (iq_in_valid[k] && iq_in_ready[k])
          fail($sformatf("carrier %0d: input transfer while its stream should be held", k));
        feed_index[k] = feed_set_value;
        feed_set_request[k] = 1'b0;
      end else if (startup_done && iq_in_valid[k] && iq_in_ready[k] === 1'b1) begin
        feed_index[k]++;
        if (first_taken[k] < 0.0)
          first_taken[k] = $realtime;
      end
      shift = (feed_index[k] >= shift_from[k]) ? shift_after[k] : shift_before[k];
      iq_in_valid[k] <= feed_index[k] < feed_limit[k];
      iq_in_data[32 * k +: 32] <= input_sample(k, feed_index[k], shift);
    end
  end

  // STREAM HOLD IN RESET
  bit startup_done = 1'b0;
  int since_release = 100;
  int edges_in_reset = 0;
  int since_assert = 100;
  logic [7:0] ready_seen = '0;
  bit capture_in_reset = 1'b0;

  // Ready and valid fall at the third smp_clk edge after an assertion, or the fourth when the first
  // flop resolves late, so they are checked from the fifth edge on. After a release they rise at the
  // sixth edge at the earliest. A pulse seen at fewer edges is checked from the same fifth edge.
  // A capture stops the design's clocks while the bench's run on, so a reset with scan_mode high
  // at any edge from its assertion on is not timed.
  always @(posedge smp_clk) begin
    if (startup_done) begin
      if (scan_mode)
        capture_in_reset = 1'b1;
      if (!rst_core_n || !rst_smp_n) begin
        if (edges_in_reset == 0) begin
          since_assert = 0;
          capture_in_reset = scan_mode;
        end
        since_release = 0;
        ready_seen = '0;
        if (edges_in_reset < 5)
          edges_in_reset++;
      end else begin
        edges_in_reset = 0;
      end
      if (since_assert < 100)
        since_assert++;
      if (capture_in_reset) begin
        since_release = 100;
      end else if (edges_in_reset >= 5) begin
        if (iq_in_ready !== 8'h00)
          fail($sformatf("input ready 0x%02h while a reset is asserted", iq_in_ready));
        if (iq_out_valid !== 8'h00)
          fail($sformatf("output valid 0x%02h while a reset is asserted", iq_out_valid));
      end else if (edges_in_reset == 0 && since_release < 100) begin
        since_release++;
        if (since_release <= 5 && since_assert >= 5) begin
          checks++;
          if (iq_in_ready !== 8'h00)
            fail($sformatf("input ready 0x%02h in cycle %0d after a reset release", iq_in_ready, since_release));
          if (iq_out_valid !== 8'h00)
            fail($sformatf("output valid 0x%02h in cycle %0d after a reset release", iq_out_valid, since_release));
        end
        if (since_assert >= 5)
          ready_seen |= iq_in_ready;
        if (since_release == 12 && ready_seen !== 8'hFF)
          fail($sformatf("input ready 0x%02h not raised within 12 cycles of a reset release", ready_seen));
      end
    end
  end

  // HANDSHAKES BETWEEN EDGES
  realtime smp_edge_time = 0.0;
  logic [7:0] ready_after_edge = '0;
  logic [7:0] valid_after_edge = '0;
  int handshake_failures = 0;

  task automatic handshake_fail(input string message);
    handshake_failures++;
    if (handshake_failures <= 10)
      fail(message);
  endtask

  always @(posedge smp_clk)
    smp_edge_time = $realtime;

  always @(iq_in_ready or iq_out_valid) begin
    if (startup_done && !scan_mode && $realtime != smp_edge_time)
      handshake_fail($sformatf("stream handshake changed %0.3f ns after the smp_clk edge: ready 0x%02h valid 0x%02h",
                               $realtime - smp_edge_time, iq_in_ready, iq_out_valid));
  end

  // Samples 1 ps after each edge, in the middle of the period and 16 ps before the next edge.
  always @(posedge smp_clk) begin
    #0.001;
    ready_after_edge = iq_in_ready;
    valid_after_edge = iq_out_valid;
    repeat (2) begin
      #2.026;
      if (startup_done && !scan_mode && (iq_in_ready !== ready_after_edge || iq_out_valid !== valid_after_edge))
        handshake_fail($sformatf("stream handshake moved between smp_clk edges: ready 0x%02h to 0x%02h, valid 0x%02h to 0x%02h",
                                 ready_after_edge, iq_in_ready, valid_after_edge, iq_out_valid));
    end
  end

  // OUTPUT STREAMS
  int out_mode [CARRIERS];
  int out_pointer [CARRIERS];
  int out_count [CARRIERS];
  int window_count [CARRIERS];
  int matched = 0;
  logic [15:0] ready_lfsr = 16'hACE1;

  initial begin
    for (int k = 0; k < CARRIERS; k++) begin
      out_mode[k] = 1;
      out_pointer[k] = 0;
      out_count[k] = 0;
      window_count[k] = 0;
    end
    for (int line = 0; line < LINES_MAX; line++)
      received[line] = '0;
  end

  task automatic receive(input int k, input logic [31:0] word);
    int line;
    line = out_pointer[k];
    while (line < total_lines && !exp_present(line, k))
      line++;
    out_count[k]++;
    window_count[k]++;
    if (line >= lines_emitted || line >= total_lines) begin
      fail($sformatf("carrier %0d: output 0x%08h with no accepted period left to match", k, word));
      return;
    end
    checks++;
    if (!exp_unknown(line, k)) begin
      if (word !== exp_value(line, k))
        fail($sformatf("carrier %0d period line %0d: output 0x%08h, model 0x%08h", k, line, word,
                       exp_value(line, k)));
      else
        matched++;
    end
    received[line][k] = 1'b1;
    received_word[line][k] = word;
    out_pointer[k] = line + 1;
  endtask

  always @(posedge smp_clk) begin
    for (int k = 0; k < CARRIERS; k++) begin
      if (startup_done && iq_out_valid[k] === 1'b1 && iq_out_ready[k])
        receive(k, iq_out_data[32 * k +: 32]);
    end
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    for (int k = 0; k < CARRIERS; k++) begin
      case (out_mode[k])
        0: iq_out_ready[k] <= 1'b0;
        1: iq_out_ready[k] <= 1'b1;
        default: iq_out_ready[k] <= ready_lfsr[(2 * k) % 16 +: 2] != 2'b00;
      endcase
    end
  end

  function automatic int missing_before(int k, int line_end);
    int count;
    count = 0;
    for (int line = out_pointer[k]; line < line_end && line < total_lines; line++) begin
      if (exp_present(line, k) && !exp_optional(line, k))
        count++;
    end
    return count;
  endfunction

  // OUTPUT ORDER
  // From a mark on, every carrier's outputs are kept in the order they leave, whatever lines they
  // were matched to, so that carriers fed alike can be compared output by output.
  localparam int ORDER_MAX = 256;
  logic [31:0] order_word [CARRIERS][ORDER_MAX];
  int order_count [CARRIERS];
  bit order_on = 1'b0;

  always @(posedge smp_clk) begin
    for (int k = 0; k < CARRIERS; k++) begin
      if (order_on && startup_done && iq_out_valid[k] === 1'b1 && iq_out_ready[k]) begin
        if (order_count[k] < ORDER_MAX)
          order_word[k][order_count[k]] = iq_out_data[32 * k +: 32];
        order_count[k]++;
      end
    end
  end

  task automatic do_order_start();
    for (int k = 0; k < CARRIERS; k++)
      order_count[k] = 0;
    order_on = 1'b1;
  endtask

  task automatic do_order_check(input logic [7:0] mask, input int least);
    logic [7:0] alike;
    alike = 8'h01;
    checks++;
    if (order_count[0] < least)
      fail($sformatf("carrier 0: %0d outputs since the order mark, expected at least %0d", order_count[0], least));
    for (int k = 1; k < CARRIERS; k++) begin
      int shorter;
      int first_difference;
      if (!mask[k])
        continue;
      checks++;
      shorter = (order_count[k] < order_count[0]) ? order_count[k] : order_count[0];
      first_difference = (order_count[k] != order_count[0]) ? shorter : -1;
      for (int i = shorter - 1; i >= 0; i--)
        if (i < ORDER_MAX && order_word[k][i] !== order_word[0][i])
          first_difference = i;
      if (first_difference >= 0)
        fail($sformatf("carrier %0d: %0d outputs since the order mark, carrier 0 %0d, first difference at output %0d", k,
                       order_count[k], order_count[0], first_difference));
      else
        alike[k] = 1'b1;
    end
    $display("outputs in order since the mark: carrier 0 gave %0d, carriers 0x%02h alike", order_count[0], alike);
  endtask

  // AHB MASTER
  logic        queue_write [QUEUE_MAX];
  logic [11:0] queue_address [QUEUE_MAX];
  logic [31:0] queue_data [QUEUE_MAX];
  logic [31:0] queue_mask [QUEUE_MAX];
  logic [2:0]  queue_size [QUEUE_MAX];
  logic        queue_error [QUEUE_MAX];
  logic        queue_check [QUEUE_MAX];
  logic        queue_either [QUEUE_MAX];   // OKAY or the two-cycle ERROR
  logic [31:0] queue_rdata [QUEUE_MAX];
  int          queue_limit [QUEUE_MAX];
  logic        queue_resp [QUEUE_MAX];
  int queue_tail = 0;
  int queue_head = 0;
  int queue_done = 0;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  int address_entry = 0;
  int data_entry = 0;
  int wait_cycles = 0;
  int longest_wait = 0;
  int wait_limit = 0;
  bit error_first = 1'b0;
  bit host_reset_request = 1'b0;
  bit host_release_request = 1'b0;
  bit in_host_reset = 1'b0;
  int host_reset_edges = 0;

  task automatic complete_transfer(input int entry);
    queue_rdata[entry] = hrdata;
    queue_resp[entry] = hresp;
    checks++;
    if (queue_either[entry]) begin
      if (hresp && !error_first)
        fail($sformatf("AHB write 0x%03h: a one-cycle ERROR response", queue_address[entry]));
    end else if (queue_error[entry]) begin
      if (!hresp || !error_first)
        fail($sformatf("AHB %s 0x%03h: expected a two-cycle ERROR response", queue_write[entry] ? "write" : "read",
                       queue_address[entry]));
    end else if (hresp) begin
      fail($sformatf("AHB %s 0x%03h: unexpected ERROR response", queue_write[entry] ? "write" : "read",
                     queue_address[entry]));
    end else if (queue_check[entry] && (hrdata & queue_mask[entry]) !== (queue_data[entry] & queue_mask[entry])) begin
      fail($sformatf("AHB read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", queue_address[entry], hrdata,
                     queue_data[entry], queue_mask[entry]));
    end
    queue_done++;
  endtask

  always @(posedge hclk) begin
    if (host_reset_request) begin
      host_reset_request = 1'b0;
      in_host_reset = 1'b1;
      host_reset_edges = 0;
      hresetn <= 1'b0;
      hsel <= 1'b0;
      htrans <= 2'b00;
      address_busy = 1'b0;
      data_busy = 1'b0;
    end else if (in_host_reset) begin
      host_reset_edges++;
      if (startup_done && host_reset_edges >= 2 && hreadyout !== 1'b1)
        fail("hreadyout low while hresetn is asserted");
      if (host_release_request) begin
        host_release_request = 1'b0;
        in_host_reset = 1'b0;
        hresetn <= 1'b1;
      end
    end
    if (!in_host_reset) begin
      if (hready === 1'b1) begin
        if (data_busy)
          complete_transfer(data_entry);
        data_busy = 1'b0;
        if (address_busy) begin
          data_busy = 1'b1;
          data_entry = address_entry;
          hwdata <= queue_write[address_entry] ? queue_data[address_entry] : 32'h0;
        end
        address_busy = 1'b0;
        if (queue_head != queue_tail) begin
          address_busy = 1'b1;
          address_entry = queue_head % QUEUE_MAX;
          queue_head++;
          hsel <= 1'b1;
          htrans <= 2'b10;
          haddr <= queue_address[address_entry];
          hwrite <= queue_write[address_entry];
          hsize <= queue_size[address_entry];
        end else begin
          hsel <= 1'b0;
          htrans <= 2'b00;
          hwrite <= 1'b0;
        end
        if (wait_cycles > longest_wait)
          longest_wait = wait_cycles;
        wait_cycles = 0;
        error_first = 1'b0;
      end else begin
        wait_cycles++;
        error_first = hresp === 1'b1;
        if (queue_limit[data_entry] != 0 && wait_cycles == queue_limit[data_entry] + 1)
          fail($sformatf("AHB %s 0x%03h waits more than %0d hclk cycles", queue_write[data_entry] ? "write" : "read",
                         queue_address[data_entry], queue_limit[data_entry]));
        if (wait_cycles == 400)
          fail($sformatf("AHB transfer to 0x%03h waited 400 hclk cycles", queue_address[data_entry]));
      end
    end
  end

  function automatic int push_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                       input logic [31:0] mask, input logic [2:0] size, input logic error,
                                       input logic check);
    int entry;
    entry = queue_tail % QUEUE_MAX;
    queue_write[entry] = write;
    queue_address[entry] = address;
    queue_data[entry] = data;
    queue_mask[entry] = mask;
    queue_size[entry] = size;
    queue_error[entry] = error;
    queue_check[entry] = check;
    queue_either[entry] = 1'b0;
    queue_limit[entry] = wait_limit;
    queue_tail++;
    return entry;
  endfunction

  task automatic wait_queue();
    while (queue_done != queue_tail)
      @(negedge clk_core);
  endtask

  task automatic wait_cycles_core(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Waits on the sample domain are times, rounded to whole clk_core cycles at the run's clock.
  task automatic wait_ns(input real ns);
    wait_cycles_core(core_cycles(ns));
  endtask

  // OPERATIONS
  int measure_first = -1;
  int measure_last = -1;

  task automatic do_poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    int entry;
    for (int attempt = 0; attempt < 400; attempt++) begin
      entry = push_transfer(1'b0, address, 32'h0, 32'h0, 3'd2, 1'b0, 1'b0);
      wait_queue();
      if ((queue_rdata[entry] & mask) == (value & mask)) begin
        checks++;
        return;
      end
      wait_cycles_core(10);
    end
    fail($sformatf("AHB poll of 0x%03h for 0x%08h under 0x%08h timed out", address, value, mask));
  endtask

  task automatic do_carry_read(input int path, input int count, input longint start, input longint rate);
    int first;
    int second;
    longint value;
    longint previous;
    int carries;
    logic [11:0] address;
    address = 12'h400 + 12'(32 * path);
    previous = start;
    carries = 0;
    for (int i = 0; i < count; i++) begin
      first = push_transfer(1'b0, address, 32'h0, 32'h0, 3'd2, 1'b0, 1'b0);
      second = push_transfer(1'b0, address + 12'd4, 32'h0, 32'h0, 3'd2, 1'b0, 1'b0);
      wait_queue();
      value = {18'b0, queue_rdata[second][13:0], queue_rdata[first]};
      checks++;
      if (value < previous || (value - start) % rate != 0 || (value - start) / rate > 100000)
        fail($sformatf("path %0d delay read 0x%012h is not its start 0x%012h plus a whole number of rates 0x%0h",
                       path, value, start, rate));
      if (value[45:32] != previous[45:32])
        carries++;
      previous = value;
      wait_cycles_core(5 + (i * 7) % 23);
    end
    $display("delay reads across a carry into the high word: %0d of %0d", carries, count);
  endtask

  task automatic do_reset(input int which, input bit level_assert);
    case (which)
      0: begin
        #0.3;
        rst_core_n = !level_assert;
      end
      1: begin
        #0.3;
        rst_smp_n = !level_assert;
      end
      default: begin
        if (level_assert) begin
          wait_queue();
          host_reset_request = 1'b1;
          while (!in_host_reset)
            @(negedge clk_core);
        end else begin
          host_release_request = 1'b1;
          while (in_host_reset)
            @(negedge clk_core);
          wait_queue();
        end
      end
    endcase
  endtask

  // A pulse of a given width in ps, however short, on rst_core_n or rst_smp_n.
  task automatic do_reset_pulse(input int which, input longint width_ps);
    #0.3;
    if (which == 0)
      rst_core_n = 1'b0;
    else
      rst_smp_n = 1'b0;
    #(width_ps / 1000.0);
    if (which == 0)
      rst_core_n = 1'b1;
    else
      rst_smp_n = 1'b1;
    $display("reset %s pulse of %0d ps ended at %0t ps", which == 0 ? "rst_core_n" : "rst_smp_n", width_ps, $time);
  endtask

  // COMMIT RACE
  // A write of 1 to CTRL with rst_core_n asserted offset_ps from the hclk edge that takes its
  // address phase (negative: in the address phase, up to one hclk period past it: in the data
  // phase, whose last edge decodes the write). The reset stays asserted; the response may be OKAY
  // or the two-cycle ERROR, and later checks expect what follows from the one that came.
  int race_outcome = -1;   // 1 OKAY, 0 ERROR, -1 none yet
  int race_okay = 0;
  int race_error = 0;

  task automatic do_commit_race(input longint offset_ps);
    int entry;
    realtime edge_address;
    wait_queue();
    @(posedge hclk);
    #0.1;
    // The master puts the address phase out at the next hclk edge, and the slave takes it at the one after.
    edge_address = $realtime - 0.1 + 5.0;
    entry = push_transfer(1'b1, CTRL_ADDRESS[11:0], 32'h1, 32'h0, 3'd2, 1'b0, 1'b0);
    queue_either[entry] = 1'b1;
    #(edge_address + offset_ps / 1000.0 - $realtime);
    rst_core_n = 1'b0;
    wait_queue();
    race_outcome = queue_resp[entry] ? 0 : 1;
    if (race_outcome == 1)
      race_okay++;
    else
      race_error++;
    $display("commit race: rst_core_n at %0d ps from the address edge, %s", offset_ps,
             race_outcome == 1 ? "OKAY" : "ERROR");
  endtask

  // A read whose expected value follows from the last race's response: value_okay after an OKAY,
  // value_error after an ERROR.
  task automatic do_race_check(input logic [11:0] address, input logic [31:0] value_okay,
                               input logic [31:0] value_error, input logic [31:0] mask);
    int entry;
    logic [31:0] value;
    if (race_outcome < 0) begin
      fail("race check with no commit race before it");
      return;
    end
    value = race_outcome == 1 ? value_okay : value_error;
    entry = push_transfer(1'b0, address, value, mask, 3'd2, 1'b0, 1'b0);
    wait_queue();
    checks++;
    if ((queue_rdata[entry] & mask) !== (value & mask))
      fail($sformatf("after the commit race's %s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h",
                     race_outcome == 1 ? "OKAY" : "ERROR", address, queue_rdata[entry], value, mask));
  endtask

  task automatic do_race_count(input int least);
    checks++;
    $display("commit races: %0d OKAY, %0d ERROR", race_okay, race_error);
    if (race_okay < least || race_error < least)
      fail($sformatf("commit races gave %0d OKAY and %0d ERROR, fewer than %0d of one", race_okay, race_error, least));
  endtask

  task automatic do_commit_pair(input int background, input int first_line);
    int entry;
    while (strobe_left != 0)
      @(negedge clk_core);
    if (line_next != first_line)
      fail($sformatf("bench line %0d differs from the case line %0d", line_next, first_line));
    wait_queue();
    strobe_pattern = 1'b0;
    strobe_gap = 0;
    accepted_left = 1;
    strobe_left = 1;
    while (strobe_left != 0)
      @(negedge clk_core);
    @(negedge clk_core);
    entry = push_transfer(1'b1, CTRL_ADDRESS[11:0], 32'h1, 32'h0, 3'd2, 1'b0, 1'b0);
    strobe_pattern = 1'b1;
    strobe_gap = 17;
    accepted_left = 1 + background;
    strobe_left = 1 + background;
    wait_queue();
  endtask

  // STAGGERED START
  // Each carrier in the mask gets its feed opened at its own time around the capture of one
  // accepted strobe, step_ps apart in carrier order and centred center_ps from the capture edge.
  localparam int STAGGER_LEAD = 30;

  task automatic do_stagger(input logic [7:0] mask, input int step_ps, input int center_ps);
    realtime capture_time;
    realtime latest;
    string line;
    while (strobe_left != 0)
      @(negedge clk_core);
    @(negedge clk_core);
    capture_time = $realtime + (STAGGER_LEAD + 1.5) * core_period_ns;
    latest = $realtime;
    for (int k = 0; k < CARRIERS; k++) begin
      if (mask[k]) begin
        automatic int carrier = k;
        automatic realtime open_time = capture_time + center_ps / 1000.0 + (k - 3.5) * step_ps / 1000.0;
        automatic realtime delay = open_time - $realtime;
        if (open_time > latest)
          latest = open_time;
        first_taken[k] = -1.0;
        fork
          begin
            #(delay);
            feed_limit[carrier] = 32'hFFFFFFFF;
          end
        join_none
      end
    end
    strobe_pattern = 1'b0;
    strobe_gap = 0;
    accepted_left = 1;
    wait_cycles_core(STAGGER_LEAD);
    strobe_left = 1;
    while ($realtime < latest + 20.0 || strobe_left != 0)
      @(negedge clk_core);
    line = "";
    for (int k = 0; k < CARRIERS; k++)
      if (mask[k])
        line = {line, $sformatf(" %0.2f", first_taken[k] - capture_time)};
    $display("staggered start: first samples taken at (ns from the strobe capture)%s", line);
  endtask

  // IDENTICAL CARRIERS
  task automatic do_same_check(input logic [7:0] mask, input int first, input int last);
    for (int k = 1; k < CARRIERS; k++) begin
      int differ;
      if (!mask[k])
        continue;
      differ = 0;
      for (int line = first; line < last; line++) begin
        checks++;
        if (!received[line][0] || !received[line][k]) begin
          differ++;
          if (differ <= 3)
            fail($sformatf("carrier %0d line %0d: no output to compare with carrier 0", k, line));
        end else if (received_word[line][k] !== received_word[line][0]) begin
          differ++;
          if (differ <= 3)
            fail($sformatf("carrier %0d line %0d: output 0x%08h, carrier 0 0x%08h from identical inputs", k, line,
                           received_word[line][k], received_word[line][0]));
        end
      end
      if (differ != 0)
        fail($sformatf("carrier %0d differs from carrier 0 on %0d of lines %0d to %0d", k, differ, first, last - 1));
    end
  endtask

  // RESET NEAR AN EDGE
  task automatic do_reset_edge(input int which, input int before_ps);
    @(negedge smp_clk);
    #(2.034 - before_ps / 1000.0);
    if (which == 0)
      rst_core_n = 1'b0;
    else
      rst_smp_n = 1'b0;
    $display("reset %s asserted %0d ps before the smp_clk edge at %0t ps", which == 0 ? "rst_core_n" : "rst_smp_n",
             before_ps, $time);
  endtask

  // READS ACROSS A WRITE-BACK
  // One two-word read of the path's delay per strobe, started offset core cycles after the strobe for
  // offsets 0 to count - 1. The delay has advanced once per period since first_line.
  task automatic do_sweep_read(input int path, input int count, input int first_line, input longint start,
                               input longint rate);
    int word0;
    int word1;
    int line_request;
    int line_done;
    int seen;
    int early;
    int late;
    longint value;
    longint steps;
    logic [11:0] address;
    address = 12'h400 + 12'(32 * path);
    early = 0;
    late = 0;
    for (int offset = 0; offset < count; offset++) begin
      seen = line_next;
      while (line_next == seen) begin
        if (strobe_left == 0) begin
          fail("background strobes ended before the read sweep");
          return;
        end
        @(negedge clk_core);
      end
      wait_cycles_core(offset);
      line_request = line_next;
      word0 = push_transfer(1'b0, address, 32'h0, 32'h0, 3'd2, 1'b0, 1'b0);
      word1 = push_transfer(1'b0, address + 12'd4, 32'h0, 32'h0, 3'd2, 1'b0, 1'b0);
      wait_queue();
      line_done = line_next;
      value = {18'b0, queue_rdata[word1][13:0], queue_rdata[word0]};
      steps = (value - start) / rate;
      checks++;
      if (start + steps * rate != value)
        fail($sformatf("path %0d delay read 0x%012h at offset %0d is no value of the field: start 0x%012h, rate 0x%0h",
                       path, value, offset, start, rate));
      else if (steps < line_request - first_line - 1 || steps > line_done - first_line)
        fail($sformatf("path %0d delay read at offset %0d is %0d advances from its start, expected %0d to %0d", path,
                       offset, steps, line_request - first_line - 1, line_done - first_line));
      else if (steps == line_request - first_line - 1)
        early++;
      else
        late++;
    end
    $display("path %0d delay read at %0d strobe offsets: %0d before the period's advance, %0d after", path, count,
             early, late);
  endtask

  // READS OF AN ADVANCING FIELD
  // One two-word read of a field of the live page per strobe, started offset core cycles after the
  // strobe for offsets 0 to count - 1. The field is start plus step in 46 bits for each period since
  // first_line, so a phase wraps as the register does, and a rate has a step of zero.
  task automatic do_field_read(input int path, input int field, input int count, input int first_line,
                               input longint start, input longint step);
    int word0;
    int word1;
    int line_request;
    int line_done;
    int seen;
    int found;
    int early;
    int late;
    logic [45:0] value;
    logic [45:0] expected;
    logic [11:0] address;
    address = 12'h400 + 12'(32 * path + 8 * field);
    early = 0;
    late = 0;
    for (int offset = 0; offset < count; offset++) begin
      seen = line_next;
      while (line_next == seen) begin
        if (strobe_left == 0) begin
          fail("background strobes ended before the field reads");
          return;
        end
        @(negedge clk_core);
      end
      wait_cycles_core(offset);
      line_request = line_next;
      word0 = push_transfer(1'b0, address, 32'h0, 32'h0, 3'd2, 1'b0, 1'b0);
      word1 = push_transfer(1'b0, address + 12'd4, 32'h0, 32'h0, 3'd2, 1'b0, 1'b0);
      wait_queue();
      line_done = line_next;
      value = {queue_rdata[word1][13:0], queue_rdata[word0]};
      found = -1;
      for (int steps = line_request - first_line - 1; steps <= line_done - first_line; steps++) begin
        expected = 46'(start + longint'(steps) * step);
        if (found < 0 && value == expected)
          found = steps;
      end
      checks++;
      if (found < 0)
        fail($sformatf("path %0d field %0d read 0x%012h at offset %0d is none of its values from %0d to %0d advances",
                       path, field, value, offset, line_request - first_line - 1, line_done - first_line));
      else if (found == line_request - first_line - 1)
        early++;
      else
        late++;
    end
    if (step == 0)
      $display("path %0d field %0d read at %0d strobe offsets, all equal to 0x%012h", path, field, count, start);
    else
      $display("path %0d field %0d read at %0d strobe offsets: %0d before the period's advance, %0d after", path,
               field, count, early, late);
  endtask

  // SATURATION OF DROPPED OUTPUTS
  // A saturated output sets SATURATE only once it is written into the output FIFO, and one
  // dropped at a full FIFO sets OVERFLOW alone. With dropped clear, the carriers' saturated
  // outputs were written since OVERFLOW was last cleared.
  task automatic do_saturate_check(input logic [7:0] mask, input bit dropped);
    int overflow_entry;
    int saturate_entry;
    logic [7:0] overflow;
    logic [7:0] saturate;
    overflow_entry = push_transfer(1'b0, OVERFLOW_ADDRESS[11:0], 32'h0, 32'h0, 3'd2, 1'b0, 1'b0);
    saturate_entry = push_transfer(1'b0, SATURATE_ADDRESS[11:0], 32'h0, 32'h0, 3'd2, 1'b0, 1'b0);
    wait_queue();
    overflow = queue_rdata[overflow_entry][7:0];
    saturate = queue_rdata[saturate_entry][7:0];
    for (int k = 0; k < CARRIERS; k++) begin
      if (!mask[k])
        continue;
      checks++;
      if (dropped) begin
        if (saturate[k] !== 1'b0)
          fail($sformatf("carrier %0d: SATURATE set by saturated outputs dropped at its full output FIFO %s", k,
                         $sformatf("(OVERFLOW 0x%02h, SATURATE 0x%02h)", overflow, saturate)));
        if (overflow[k] !== 1'b1)
          fail($sformatf("carrier %0d: OVERFLOW clear after outputs were dropped at its full output FIFO (0x%02h)", k,
                         overflow));
      end else begin
        if (saturate[k] !== 1'b1)
          fail($sformatf("carrier %0d: SATURATE clear after saturated outputs were written (SATURATE 0x%02h)", k,
                         saturate));
        if (overflow[k] !== 1'b0)
          fail($sformatf("carrier %0d: OVERFLOW set with no output dropped (OVERFLOW 0x%02h)", k, overflow));
      end
    end
    $display("saturated outputs %s for carriers 0x%02h: OVERFLOW 0x%02h, SATURATE 0x%02h",
             dropped ? "dropped" : "written", mask, overflow, saturate);
  endtask

  // SCAN CAPTURE
  // The shift window holds no scan_clk edge, so that no flip-flop moves, with or without scan
  // chains. It opens at the first scan_clk edge lead_ns after scan_mode rises. The two capture
  // pulses of each clock follow it, and the strobes after them must find clk_core stopped until
  // scan_mode falls.
  task automatic do_capture(input int strobe_count, input int gap, input real lead_ns);
    wait_queue();
    @(negedge clk_core);
    scan_mode = 1'b1;
    #(lead_ns);
    @(posedge scan_clk);
    #1.0 scan_en = 1'b1;
    #8.0 scan_en = 1'b0;
    #60.0;
    strobe_pattern = gap == 0;
    strobe_gap = (gap == 0) ? pattern_gap(pattern_position) : gap;
    accepted_left = 0;
    strobe_left = strobe_count;
    while (strobe_left != 0)
      @(negedge clk_core);
    wait_cycles_core(40);
    scan_mode = 1'b0;
    wait_cycles_core(20);
  endtask

  task automatic finish_run();
    int slowest;
    longint window_cycles;
    for (int k = 0; k < CARRIERS; k++) begin
      int missing;
      missing = missing_before(k, total_lines);
      if (missing != 0)
        fail($sformatf("carrier %0d: %0d expected outputs never arrived", k, missing));
    end
    wait_ns(267.0);
    $display("outputs received per carrier: %0d %0d %0d %0d %0d %0d %0d %0d, %0d compared bit-exact",
             out_count[0], out_count[1], out_count[2], out_count[3], out_count[4], out_count[5], out_count[6],
             out_count[7], matched);
    $display("longest AHB wait: %0d hclk cycles", longest_wait);
    if (total_lines == 0 || matched == 0)
      fail("the case compared no output");
    if (measure_first >= 0) begin
      slowest = 1 << 30;
      for (int k = 0; k < CARRIERS; k++) begin
        int count;
        count = 0;
        for (int line = measure_first; line < measure_last; line++)
          count += int'(received[line][k]);
        if (count < slowest)
          slowest = count;
      end
      window_cycles = strobe_cycle[measure_last] - strobe_cycle[measure_first];
      // The rate is counted at the run's own clock, whatever clock the pattern was made for.
      $display("measured window: %0d strobes in %0d core cycles at %0d MHz, slowest carrier %0d outputs",
               measure_last - measure_first, window_cycles, core_mhz, slowest);
      $display("FIGURE msps %0.3f", slowest * real'(core_mhz) / window_cycles);
      $display("FIGURE cycles %0d", core_cycle);
    end
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic run_operations();
    logic [191:0] op;
    logic [7:0] code;
    logic [7:0] a;
    logic [15:0] b;
    logic [31:0] c;
    logic [63:0] d;
    logic [63:0] e;
    int entry;
    for (int pc = 0; pc < OPS_MAX; pc++) begin
      op = ops[pc];
      code = op[191:184];
      a = op[183:176];
      b = op[175:160];
      c = op[159:128];
      d = op[127:64];
      e = op[63:0];
      case (code)
        OP_END: begin
          finish_run();
        end
        OP_STROBES: begin
          while (strobe_left != 0)
            @(negedge clk_core);
          if (line_next != int'(d))
            fail($sformatf("bench line %0d differs from the case line %0d", line_next, d));
          strobe_pattern = b == 0;
          strobe_gap = (b == 0) ? pattern_gap(pattern_position) : int'(b);
          accepted_left = int'(e);
          strobe_left = int'(c);
          if (!a[0]) begin
            while (strobe_left != 0)
              @(negedge clk_core);
          end
        end
        OP_STROBE_JOIN: begin
          checks++;
          if (a[0] && strobe_left == 0)
            fail("background strobes ended before the accesses meant to run in traffic");
          while (strobe_left != 0)
            @(negedge clk_core);
        end
        OP_STROBE_AT: begin
          while (strobe_left != 0)
            @(negedge clk_core);
          strobe_pattern = 1'b0;
          strobe_gap = int'(b);
          accepted_left = int'(a[0]);
          strobe_left = 1;
          while (strobe_left != 0)
            @(negedge clk_core);
        end
        // A wait may add a time in ps to its cycles, where it keeps its place against smp_clk.
        OP_IDLE: begin
          int cycles;
          cycles = int'(c) + core_cycles(real'(longint'(d)) / 1000.0);
          if (cycles < 0)
            fail($sformatf("wait of %0d cycles and %0d ps is negative at this clock", int'(c), longint'(d)));
          wait_cycles_core(cycles);
        end
        OP_AHB: begin
          entry = push_transfer(a[0], c[11:0], d[31:0], e[31:0], b[2:0], a[2], a[3]);
          if (!a[1])
            wait_queue();
        end
        OP_POLL: do_poll(c[11:0], d[31:0], e[31:0]);
        OP_FEED_LIMIT: begin
          for (int k = 0; k < CARRIERS; k++)
            if (a[k])
              feed_limit[k] = c;
        end
        OP_FEED_SET: begin
          feed_set_value = c;
          for (int k = 0; k < CARRIERS; k++)
            if (a[k])
              feed_set_request[k] = 1'b1;
          wait_ns(18.0);
        end
        OP_FEED_SHIFT: begin
          for (int k = 0; k < CARRIERS; k++) begin
            if (a[k]) begin
              shift_before[k] = shift_after[k];
              shift_after[k] = int'(b);
              shift_from[k] = c;
            end
          end
        end
        OP_OUT_READY: begin
          for (int k = 0; k < CARRIERS; k++)
            if (a[k])
              out_mode[k] = int'(b);
        end
        OP_OUT_SYNC: begin
          for (int k = 0; k < CARRIERS; k++) begin
            int missing;
            missing = missing_before(k, int'(c));
            checks++;
            if (missing != 0)
              fail($sformatf("carrier %0d: %0d outputs before line %0d never arrived", k, missing, c));
            if (out_pointer[k] < int'(c))
              out_pointer[k] = int'(c);
          end
        end
        OP_DRAIN: begin
          int waited;
          int missing;
          waited = 0;
          do begin
            missing = 0;
            for (int k = 0; k < CARRIERS; k++)
              missing += missing_before(k, int'(c));
            if (missing != 0)
              @(negedge clk_core);
            waited++;
          end while (missing != 0 && waited < 4000);
          if (missing != 0)
            fail($sformatf("%0d outputs before line %0d still missing after 4000 cycles", missing, c));
        end
        OP_RESET: do_reset(int'(a), b[0]);
        OP_COMMIT_PAIR: do_commit_pair(int'(c), int'(d));
        OP_CARRY_READ: do_carry_read(int'(a), int'(c), longint'(d), longint'(e));
        OP_COUNT_START: window_count[a[2:0]] = 0;
        OP_COUNT_CHECK: begin
          checks++;
          if (window_count[a[2:0]] < int'(b) || window_count[a[2:0]] > int'(c))
            fail($sformatf("carrier %0d: %0d outputs left in its full FIFO, expected %0d to %0d", a,
                           window_count[a[2:0]], b, c));
        end
        OP_MEASURE: begin
          measure_first = int'(c);
          measure_last = int'(d);
        end
        OP_MARK: $display("mark %0d at %0t ps", c, $time);
        OP_CAPTURE: do_capture(int'(c), int'(b), real'(d) / 1000.0);
        OP_FEED_SAME: same_from = c;
        OP_STAGGER: do_stagger(a, int'(b), int'($signed(c)));
        OP_SAME_CHECK: do_same_check(a, int'(c), int'(d));
        OP_RESET_EDGE: do_reset_edge(int'(a), int'(b));
        OP_SWEEP_READ: do_sweep_read(int'(a), int'(b), int'(c), longint'(d), longint'(e));
        OP_SMP_EDGE: @(posedge smp_clk);
        OP_SATURATE_CHECK: do_saturate_check(a, b[0]);
        OP_STROBE_MIX: begin
          while (strobe_left != 0)
            @(negedge clk_core);
          if (line_next != int'(d))
            fail($sformatf("bench line %0d differs from the case line %0d", line_next, d));
          strobe_pattern = 1'b0;
          strobe_mixed = 1'b1;
          mix_widest = int'(b);
          strobe_gap = SHORTEST_INTERVAL;
          accepted_left = int'(c);
          strobe_left = int'(c);
        end
        OP_FIELD_READ: do_field_read(int'(a[3:0]), int'(a[5:4]), int'(b), int'(c), longint'(d), longint'(e));
        OP_WAIT_LIMIT: wait_limit = int'(c);
        OP_ORDER_START: do_order_start();
        OP_ORDER_CHECK: do_order_check(a, int'(c));
        OP_RESET_PULSE: do_reset_pulse(int'(a), longint'(d));
        OP_COMMIT_RACE: do_commit_race(longint'($signed(d)));
        OP_RACE_CHECK: do_race_check(c[11:0], d[63:32], d[31:0], e[31:0]);
        OP_RACE_COUNT: do_race_count(int'(c));
        default: begin
          fail($sformatf("unknown operation 0x%02h at %0d", code, pc));
          finish_run();
        end
      endcase
    end
    fail("the operation list has no end");
    finish_run();
  endtask

  // MAIN
  initial begin
    string refused;
    set_core_clock();
    refused = set_pattern();
    if (refused != "") begin
      $display("strobe pattern refused: %s", refused);
      $display("BENCH FAIL");
      $finish;
    end
    for (int pc = 0; pc < OPS_MAX; pc++)
      ops[pc] = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, "_ops.hex"}, ops);
    $readmemh({"tests/cases/", test_name, "_exp.hex"}, expected);
    for (int pc = 0; pc < OPS_MAX && total_lines == 0; pc++)
      if (ops[pc][191:184] == OP_END)
        total_lines = int'(ops[pc][159:128]);
    if (ops[0][191:184] == OP_END || total_lines == 0) begin
      $display("no operations or expected outputs read for %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s, clk_core period %0.4f ns (%0d MHz), strobe pattern of %0d MHz: %0d cycles for %0d strobes",
             test_name, core_period_ns, core_mhz, pattern_mhz, pattern_cycles, PATTERN_STROBES);

    #0.1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    hresetn = 1'b0;
    in_host_reset = 1'b1;
    wait_ns(18.0);
    startup_done = 1'b1;
    wait_ns(18.0);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    host_release_request = 1'b1;
    while (in_host_reset)
      @(negedge clk_core);
    wait_ns(71.0);
    run_operations();
  end

endmodule
