// Path sequencer, path-state register files, delay and phase advance, record broadcast and history read addresses.
module path_engine (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // strobe and events
  input  logic        strobe_rise,
  output logic        period_start,
  output logic        period_accept,    // period_start one cycle ahead
  output logic        strobe_overrun,
  output logic [15:0] path_clamp,

  // configuration
  input  logic        active_page,

  // host path-table access
  input  logic        host_rf_req,
  input  logic        host_rf_write,
  input  logic        host_rf_page,
  input  logic [1:0]  host_rf_field,
  input  logic [3:0]  host_rf_path,
  input  logic [45:0] host_rf_wdata,
  output logic        host_rf_done,
  output logic [45:0] host_rf_rdata,

  // record broadcast
  output logic        rec_valid,
  output logic        rec_first,
  output logic        rec_last,
  output logic [3:0]  rec_path,
  output logic [35:0] rec_delay,
  output logic [1:0]  rec_bank,
  output logic [15:0] rec_gain,
  output logic [23:0] rec_phase,

  // history commands
  output logic        hist_read,
  output logic        hist_write,
  output logic        hist_write_early,   // hist_write one cycle ahead
  output logic [31:0] hist_address,   // bank b in bits 8b+7:8b
  output logic [3:0]  hist_zero       // bank b reads as zero
);

  // Cycles from the record register to the history address register. Address copy and
  // bank read add two more, so hist_data reaches the lanes ten cycles after rec_valid.
  localparam int ADDRESS_DELAY = 8;
  localparam int DELAY_STAGES = ADDRESS_DELAY - 2;

  localparam int STROBE_INTERVAL = 17;

  localparam logic [45:0] DELAY_MIN = 46'd2 << 36;
  localparam logic [45:0] DELAY_MAX = 46'd1021 << 36;

  // STROBE ACCEPTANCE
  logic [4:0] since_accept;
  logic       interval_ok;
  logic       accept;

  assign interval_ok = (since_accept == 5'(STROBE_INTERVAL));
  assign accept = strobe_rise & interval_ok;
  assign period_accept = accept;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      since_accept <= 5'(STROBE_INTERVAL);
      period_start <= 1'b0;
      strobe_overrun <= 1'b0;
    end else begin
      period_start <= accept;
      strobe_overrun <= strobe_rise & ~interval_ok;
      if (accept)
        since_accept <= 5'd1;
      else if (!interval_ok)
        since_accept <= since_accept + 5'd1;
    end
  end

  // SAMPLE COUNT
  logic [9:0]  period_sample;    // n mod 1024
  logic [10:0] period_written;   // samples written including this period, saturating

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      period_sample <= 10'h3FF;
      period_written <= 11'd0;
    end else if (accept) begin
      period_sample <= period_sample + 10'd1;
      if (!period_written[10])
        period_written <= period_written + 11'd1;
    end
  end

  // SEQUENCER
  logic       read_busy;
  logic [3:0] read_path;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_busy <= 1'b0;
      read_path <= 4'd0;
    end else if (period_start) begin
      read_busy <= 1'b1;
      read_path <= 4'd0;
    end else if (read_busy) begin
      read_path <= read_path + 4'd1;
      if (read_path == 4'd15)
        read_busy <= 1'b0;
    end
  end

  // HOST REQUESTS
  logic       sum_valid;
  logic [3:0] sum_path;
  logic       sum_page;
  logic host_busy;
  logic host_read_issue;
  logic host_write_issue;
  logic writeback_due;

  logic writeback_match;

  // A host read reaches the macro two cycles after its issue, in the cycle in which
  // the write-back now in sum_valid is written. The macro does not define read data
  // for an entry written in the same cycle, so such a read of a delay or phase leaves
  // the macro alone and returns the written value. Write-backs never write the rate.
  assign writeback_match = sum_valid & (sum_page == host_rf_page) & (sum_path == host_rf_path) & (host_rf_field != 2'd1);
  assign host_read_issue = host_rf_req & ~host_rf_write & ~host_busy & ~read_busy;
  assign host_write_issue = host_rf_req & host_rf_write & ~host_busy & ~writeback_due;

  // The request is held until the cycle after host_rf_done, so busy stays set through done.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      host_busy <= 1'b0;
    else if (host_read_issue || host_write_issue)
      host_busy <= 1'b1;
    else if (host_rf_done)
      host_busy <= 1'b0;
  end

  // REGISTER FILE READ ADDRESS
  // read_enable is read_record | read_host as one register, so that it can drive the read clock gates.
  logic       read_record;
  logic       read_host;
  logic       read_bypass;
  logic       read_enable;
  logic [4:0] read_address;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_record <= 1'b0;
      read_host <= 1'b0;
      read_bypass <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      read_record <= read_busy;
      read_host <= host_read_issue;
      read_bypass <= host_read_issue & writeback_match;
      read_enable <= read_busy | (host_read_issue & ~writeback_match);
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_busy)
      read_address <= {active_page, read_path};
    else
      read_address <= {host_rf_page, host_rf_path};
  end

  // Flags beside the macro read and its data register
  logic       macro_record;
  logic       macro_host;
  logic [4:0] macro_address;
  logic       data_record;
  logic       data_host;
  logic [4:0] data_address;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      macro_record <= 1'b0;
      macro_host <= 1'b0;
      data_record <= 1'b0;
      data_host <= 1'b0;
    end else begin
      macro_record <= read_record;
      macro_host <= read_host;
      data_record <= macro_record;
      data_host <= macro_host;
    end
  end

  always_ff @(posedge clk_core) begin
    macro_address <= read_address;
    data_address <= macro_address;
  end

  // REGISTER FILES
  logic        write_delay;
  logic        write_rate;
  logic        write_phase;
  logic [4:0]  write_address;
  logic [45:0] write_delay_data;
  logic [45:0] write_rate_data;
  logic [45:0] write_phase_data;
  logic [45:0] delay_data;
  logic [45:0] rate_data;
  logic [45:0] phase_data;

  regfile_wrapper u_delay_file (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_delay),
    .write_address (write_address),
    .write_data    (write_delay_data),
    .read_data     (delay_data)
  );

  regfile_wrapper u_rate_file (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_rate),
    .write_address (write_address),
    .write_data    (write_rate_data),
    .read_data     (rate_data)
  );

  regfile_wrapper u_phase_file (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_phase),
    .write_address (write_address),
    .write_data    (write_phase_data),
    .read_data     (phase_data)
  );

  // HOST READ RETURN
  logic host_write_done;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      host_rf_done <= 1'b0;
    else
      host_rf_done <= data_host | host_write_done;
  end

  // A bypassed read takes the write-back's data in the cycle of its write, and keeps it.
  logic macro_bypass;
  logic data_bypass;
  logic host_data_load;
  logic host_data_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      macro_bypass <= 1'b0;
      data_bypass <= 1'b0;
    end else begin
      macro_bypass <= read_bypass;
      data_bypass <= macro_bypass;
    end
  end

  assign host_data_load = read_bypass | (data_host & ~data_bypass);

  zomba_clock_gate u_host_data_gate (
    .clk         (clk_core),
    .enable      (host_data_load),
    .test_enable (scan_en),
    .gated_clk   (host_data_clk)
  );

  always_ff @(posedge host_data_clk) begin
    if (read_bypass)
      host_rf_rdata <= (host_rf_field == 2'd0) ? write_delay_data : write_phase_data;
    else
      case (host_rf_field)
        2'd0:    host_rf_rdata <= delay_data;
        2'd1:    host_rf_rdata <= rate_data;
        default: host_rf_rdata <= phase_data;
      endcase
  end

  // DELAY CLAMP
  logic        read_below;
  logic        read_above;
  logic        clamp_valid;
  logic        clamp_acted;
  logic [3:0]  clamp_path;
  logic        clamp_page;
  logic [45:0] clamp_delay;
  logic [17:0] clamp_rounded_low;    // rounded delay bits 17:0
  logic        clamp_round_carry;    // into rounded bit 18
  logic        clamp_integer_carry;  // into rounded bit 26
  logic [29:0] clamp_rate;
  logic [15:0] clamp_gain;
  logic [27:0] clamp_phase;
  logic [17:0] clamp_phase_rate;

  assign read_below = ~|delay_data[45:37];
  assign read_above = (&delay_data[45:37]) | ((delay_data[45:36] == 10'd1021) & (|delay_data[35:0]));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      clamp_valid <= 1'b0;
      clamp_acted <= 1'b0;
    end else begin
      clamp_valid <= data_record;
      clamp_acted <= data_record & (read_below | read_above);
    end
  end

  // The broadcast delay is rounded beside the clamp, lower half first; the upper half takes
  // the carry in the record stage. Both clamp values have a zero fraction, so they round to themselves.
  always_ff @(posedge clk_core) begin
    if (read_below || read_above) begin
      clamp_delay <= read_below ? DELAY_MIN : DELAY_MAX;
      clamp_rounded_low <= 18'd0;
      clamp_round_carry <= 1'b0;
      clamp_integer_carry <= 1'b0;
    end else begin
      clamp_delay <= delay_data;
      {clamp_round_carry, clamp_rounded_low} <= {1'b0, delay_data[27:10]} + {18'd0, delay_data[9]};
      clamp_integer_carry <= &delay_data[35:9];
    end
    clamp_path <= data_address[3:0];
    clamp_page <= data_address[4];
    clamp_rate <= rate_data[45:16];
    clamp_gain <= rate_data[15:0];
    clamp_phase <= phase_data[45:18];
    clamp_phase_rate <= phase_data[17:0];
  end

  // Period constants for the bank and tap stages, taken with the first record
  logic               period_latch;
  logic [9:0]         tap_origin;       // n - 2
  logic [7:0]         write_row;        // history address of sample n
  logic signed [11:0] tap_limit [4];    // w + j - 2

  assign period_latch = data_record & (data_address[3:0] == 4'd0);

  always_ff @(posedge clk_core) begin
    if (period_latch) begin
      tap_origin <= period_sample - 10'd2;
      write_row <= period_sample[9:2];
      for (int j = 0; j < 4; j++)
        tap_limit[j] <= $signed({1'b0, period_written}) + 12'(j) - 12'sd2;
    end
  end

  // RECORD BROADCAST
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rec_valid <= 1'b0;
      rec_first <= 1'b0;
      rec_last <= 1'b0;
    end else begin
      rec_valid <= clamp_valid;
      rec_first <= clamp_valid & (clamp_path == 4'd0);
      rec_last <= clamp_valid & (clamp_path == 4'd15);
    end
  end

  always_ff @(posedge clk_core) begin
    rec_path <= clamp_path;
    rec_delay <= {clamp_delay[45:28] + {17'd0, clamp_round_carry}, clamp_rounded_low};
    rec_bank <= tap_origin[1:0] - (clamp_delay[37:36] + {1'b0, clamp_integer_carry});
    rec_gain <= clamp_gain;
    rec_phase <= clamp_phase[27:4];
  end

  // DELAY AND PHASE ADVANCE
  // The 46-bit sum takes two cycles: the rate's 30 bits first, then the carry or borrow above them.
  // The phase sum is split the same way.
  logic        advance_valid;
  logic [3:0]  advance_path;
  logic        advance_page;
  logic [30:0] advance_low;
  logic [15:0] advance_high;
  logic        advance_negative;
  logic [14:0] advance_phase_low;
  logic [13:0] advance_phase_high;
  logic [17:0] advance_phase_rate;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      advance_valid <= 1'b0;
    else
      advance_valid <= clamp_valid;
  end

  always_ff @(posedge clk_core) begin
    advance_path <= clamp_path;
    advance_page <= clamp_page;
    advance_low <= {1'b0, clamp_delay[29:0]} + {1'b0, clamp_rate};
    advance_high <= clamp_delay[45:30];
    advance_negative <= clamp_rate[29];
    advance_phase_low <= {1'b0, clamp_phase[13:0]} + {1'b0, clamp_phase_rate[13:0]};
    advance_phase_high <= clamp_phase[27:14];
    advance_phase_rate <= clamp_phase_rate;
  end

  logic [45:0] sum_delay;
  logic [27:0] sum_phase;
  logic [17:0] sum_phase_rate;
  logic [15:0] high_next;

  // The rate is sign-extended, so the high part moves by the carry less the sign.
  always_comb begin
    high_next = advance_high;
    if (advance_low[30] && !advance_negative)
      high_next = advance_high + 16'd1;
    else if (!advance_low[30] && advance_negative)
      high_next = advance_high - 16'd1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= advance_valid;
  end

  always_ff @(posedge clk_core) begin
    sum_path <= advance_path;
    sum_page <= advance_page;
    sum_delay <= {high_next, advance_low[29:0]};
    sum_phase[13:0] <= advance_phase_low[13:0];
    sum_phase[27:14] <= advance_phase_high + {{10{advance_phase_rate[17]}}, advance_phase_rate[17:14]} + {13'd0, advance_phase_low[14]};
    sum_phase_rate <= advance_phase_rate;
  end

  // WRITE BACK
  logic       sum_below;
  logic       sum_above;
  logic       write_clamp;
  logic [3:0] write_clamp_path;

  assign sum_below = ~|sum_delay[45:37];
  assign sum_above = (&sum_delay[45:37]) | ((sum_delay[45:36] == 10'd1021) & (|sum_delay[35:0]));
  assign writeback_due = sum_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_delay <= 1'b0;
      write_rate <= 1'b0;
      write_phase <= 1'b0;
      write_clamp <= 1'b0;
      host_write_done <= 1'b0;
    end else begin
      write_delay <= sum_valid | (host_write_issue & (host_rf_field == 2'd0));
      write_rate <= host_write_issue & (host_rf_field == 2'd1);
      write_phase <= sum_valid | (host_write_issue & (host_rf_field == 2'd2));
      write_clamp <= sum_valid & (sum_below | sum_above);
      host_write_done <= host_write_issue;
    end
  end

  always_ff @(posedge clk_core) begin
    write_clamp_path <= sum_path;
    write_rate_data <= host_rf_wdata;
    if (sum_valid) begin
      write_address <= {sum_page, sum_path};
      if (sum_below)
        write_delay_data <= DELAY_MIN;
      else if (sum_above)
        write_delay_data <= DELAY_MAX;
      else
        write_delay_data <= sum_delay;
      write_phase_data <= {sum_phase, sum_phase_rate};
    end else begin
      write_address <= {host_rf_page, host_rf_path};
      write_delay_data <= host_rf_wdata;
      write_phase_data <= host_rf_wdata;
    end
  end

  // CLAMP EVENTS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      path_clamp <= 16'd0;
    end else begin
      for (int p = 0; p < 16; p++)
        path_clamp[p] <= (clamp_acted & (clamp_path == 4'(p))) | (write_clamp & (write_clamp_path == 4'(p)));
    end
  end

  // TAP ADDRESSES
  logic       tap_valid;
  logic       tap_first;
  logic [9:0] tap_base;     // sample of tap 0, mod 1024
  logic [3:0] tap_zero;     // by tap

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
    end else begin
      tap_valid <= rec_valid;
      tap_first <= rec_first;
    end
  end

  always_ff @(posedge clk_core) begin
    tap_base <= tap_origin - rec_delay[35:26];
    for (int j = 0; j < 4; j++)
      tap_zero[j] <= $signed({2'b00, rec_delay[35:26]}) >= tap_limit[j];
  end

  // Delay line to the address register
  logic       line_valid [DELAY_STAGES];
  logic       line_first [DELAY_STAGES];
  logic [9:0] line_base  [DELAY_STAGES];
  logic [3:0] line_zero  [DELAY_STAGES];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int s = 0; s < DELAY_STAGES; s++) begin
        line_valid[s] <= 1'b0;
        line_first[s] <= 1'b0;
      end
    end else begin
      line_valid[0] <= tap_valid;
      line_first[0] <= tap_first;
      for (int s = 1; s < DELAY_STAGES; s++) begin
        line_valid[s] <= line_valid[s-1];
        line_first[s] <= line_first[s-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    line_base[0] <= tap_base;
    line_zero[0] <= tap_zero;
    for (int s = 1; s < DELAY_STAGES; s++) begin
      line_base[s] <= line_base[s-1];
      line_zero[s] <= line_zero[s-1];
    end
  end

  // HISTORY ADDRESS REGISTER
  logic [9:0] last_base;
  logic [3:0] last_zero;
  logic       hist_first;

  assign last_base = line_base[DELAY_STAGES-1];
  assign last_zero = line_zero[DELAY_STAGES-1];

  // The write of a period goes out one cycle ahead of its first read. The early copy of the
  // write drives the history's write data gates, which must open one edge ahead of it.

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      hist_read <= 1'b0;
      hist_first <= 1'b0;
      hist_write <= 1'b0;
      hist_write_early <= 1'b0;
    end else begin
      hist_read <= line_valid[DELAY_STAGES-1];
      hist_first <= line_first[DELAY_STAGES-1];
      hist_write <= line_valid[DELAY_STAGES-2] & line_first[DELAY_STAGES-2];
      hist_write_early <= line_valid[DELAY_STAGES-3] & line_first[DELAY_STAGES-3];
    end
  end

  // Bank b holds the tap whose sample is b mod 4: one row on when b is below the oldest tap's bank.
  // A write sends the row of sample n on every bank, and the history picks the bank.
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      if (line_valid[DELAY_STAGES-2] && line_first[DELAY_STAGES-2])
        hist_address[8*b +: 8] <= write_row;
      else
        hist_address[8*b +: 8] <= last_base[9:2] + 8'(b < int'(last_base[1:0]));
      hist_zero[b] <= last_zero[2'(b) - last_base[1:0]];
    end
  end

  // SCHEDULE CHECKS
  no_read_at_write: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(hist_write && hist_read));

  write_before_first_read: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    hist_write |=> (hist_read && hist_first));

  first_read_after_write: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    (hist_read && hist_first) |-> $past(hist_write));

  read_enable_agrees: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    read_enable == (read_record | (read_host & ~read_bypass)));

  // No host read of a field whose entry is written in the same cycle. A rate read may meet the
  // write-back in the delay and phase files, whose read data it leaves unused.
  logic read_field_written;

  assign read_field_written = (host_rf_field == 2'd0) ? write_delay :
                              (host_rf_field == 2'd1) ? write_rate : write_phase;

  no_read_of_written_entry: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !(read_host && read_enable && read_field_written && (read_address == write_address)));

  // A bypassed read takes the entry's write-back, which is in the write registers then.
  bypass_takes_write: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    read_bypass |-> (write_delay && write_phase && !write_rate && (write_address == read_address)));

  // A core reset at any edge of the window empties the pipeline, so the check needs the reset
  // high at all eight edges (ADDRESS_DELAY, written out because the simulators take no sequence
  // after an implication).
  address_follows_record: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    ($past(rst_core_n, 1) && $past(rst_core_n, 2) && $past(rst_core_n, 3) && $past(rst_core_n, 4) &&
     $past(rst_core_n, 5) && $past(rst_core_n, 6) && $past(rst_core_n, 7) && $past(rst_core_n, 8))
    |-> (hist_read == $past(rec_valid, ADDRESS_DELAY)));

endmodule
