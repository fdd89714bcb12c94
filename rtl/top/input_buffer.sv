// Input stream of one carrier into an 8-entry asynchronous FIFO, popped once per accepted strobe.
module input_buffer (
  input  logic        smp_clk,
  input  logic        clk_core,
  input  logic        rst_fifo_smp_n,   // either reset, in smp_clk
  input  logic        rst_fifo_core_n,  // either reset, in clk_core
  input  logic        scan_en,

  // input stream
  input  logic        iq_in_valid,
  output logic        iq_in_ready,
  input  logic [31:0] iq_in_data,

  // core side
  input  logic        pop,
  input  logic        start_ready,      // every carrier holds START_LEVEL samples
  output logic        primed,           // this carrier holds START_LEVEL samples
  output logic        started,          // pops take samples since the start
  output logic [31:0] sample,
  output logic        underrun
);

  localparam logic [3:0] START_LEVEL = 4'd2;

  // SAMPLE SIDE RESET
  // The reset is taken through two more flops, so that the stream stops on an
  // smp_clk edge. The pointers are cleared one edge after ready has fallen, so no
  // sample is taken by a FIFO in reset.
  logic stop_meta;
  logic stream_run;
  logic fifo_smp_run;

  always_ff @(posedge smp_clk) begin
    stop_meta <= rst_fifo_smp_n;
    stream_run <= stop_meta;
    fifo_smp_run <= stream_run;
  end

  // SAMPLE SIDE
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_next;
  logic [3:0]  write_gray_next;
  logic [3:0]  read_gray_sync;
  logic        push;
  logic        storage_clk;
  logic [31:0] storage [8];

  assign push = iq_in_valid & iq_in_ready;
  assign write_next = write_binary + {3'd0, push};
  assign write_gray_next = write_next ^ (write_next >> 1);

  always_ff @(posedge smp_clk) begin
    if (!fifo_smp_run) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_binary <= write_next;
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge smp_clk) begin
    if (!stream_run || !fifo_smp_run) begin
      iq_in_ready <= 1'b0;
    end else begin
      iq_in_ready <= write_gray_next != {~read_gray_sync[3:2], read_gray_sync[1:0]};
    end
  end

  zomba_clock_gate u_storage_gate (
    .clk         (smp_clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (push)
      storage[write_binary[2:0]] <= iq_in_data;
  end

  // CORE SIDE RESET
  // The core side follows the sample side into reset, after the stream has
  // stopped, and leaves it after the sample side's pointers are clear.
  logic smp_run_core;
  logic core_run;

  zomba_sync2 u_run_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (fifo_smp_run),
    .sync_out (smp_run_core)
  );

  always_ff @(posedge clk_core) begin
    core_run <= smp_run_core & (core_run | rst_fifo_core_n);
  end

  // POINTER CROSSINGS
  logic [3:0] write_gray_sync;
  logic [3:0] read_gray;

  for (genvar i = 0; i < 4; i++) begin : gen_sync
    zomba_sync2 u_read_sync (
      .clk      (smp_clk),
      .rst_n    (fifo_smp_run),
      .async_in (read_gray[i]),
      .sync_out (read_gray_sync[i])
    );

    zomba_sync2 u_write_sync (
      .clk      (clk_core),
      .rst_n    (core_run),
      .async_in (write_gray[i]),
      .sync_out (write_gray_sync[i])
    );
  end

  // CORE SIDE
  // Every carrier starts popping at the same strobe, the first one at which all
  // of them hold START_LEVEL samples. After an underrun the carrier owes one
  // sample, and the late one is dropped when it arrives, so that every carrier
  // stays on the same sample numbering. Late samples are dropped in the cycles
  // between pops, so a pop that still finds one drops it, writes zero and owes
  // the same count.
  logic [3:0]  write_sync_binary;
  logic [3:0]  read_binary;
  logic [3:0]  occupancy;
  logic        filled;
  logic [3:0]  read_next;
  logic [9:0]  debt;
  logic        available;
  logic        discard;
  logic        pop_local;
  logic        start_q;

  assign occupancy = write_sync_binary - read_binary;
  assign filled = write_sync_binary != read_binary;
  assign available = (debt == 10'd0) & filled;
  assign discard = !pop_local & (debt != 10'd0) & filled;
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      write_sync_binary <= 4'd0;
      primed <= 1'b0;
    end else begin
      write_sync_binary <= write_gray_sync ^ (write_gray_sync >> 1) ^ (write_gray_sync >> 2) ^ (write_gray_sync >> 3);
      primed <= occupancy >= START_LEVEL;
    end
  end

  // Both a pop and a drop move the read pointer by one.
  logic pop_taken;
  logic advance;
  logic [3:0] read_gray_next;

  // From the assertion of either reset the core side pops zero with no
  // underrun, though its own reset waits for the sample side.
  logic reset_pending;
  logic held;

  assign held = !rst_fifo_core_n | reset_pending;
  assign pop_taken = pop_local & (started | start_q) & !held;
  assign advance = filled & (pop_taken | (debt != 10'd0));
  assign read_gray_next = read_next ^ (read_next >> 1);

  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (advance) begin
      read_binary <= read_next;
      read_gray <= read_gray_next;
    end
  end

  // The pop is registered here first to keep its fan-out local.
  // A pop while the FIFO is held or before the start writes zero and raises no underrun.
  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      pop_local <= 1'b0;
      reset_pending <= 1'b0;
      start_q <= 1'b0;
      started <= 1'b0;
      debt <= 10'd0;
      sample <= 32'd0;
      underrun <= 1'b0;
    end else begin
      pop_local <= pop;
      start_q <= start_ready;
      underrun <= pop_taken & started & !available;
      if (!rst_fifo_core_n) begin
        reset_pending <= 1'b1;
      end
      if (held) begin
        started <= 1'b0;
      end else if (pop_local && !started && start_q) begin
        started <= 1'b1;
      end
      if (pop_taken && available) begin
        sample <= storage[read_binary[2:0]];
      end else if (pop_local) begin
        sample <= 32'd0;
      end
      if (pop_taken && !filled && debt != 10'h3FF) begin
        debt <= debt + 10'd1;
      end else if (discard) begin
        debt <= debt - 10'd1;
      end
    end
  end

  // CHECKS
  // The stream handshake changes only on smp_clk edges, from registers, and no
  // sample is taken while the pointers behind the port are held.
  ready_only_when_running: assert property (@(posedge smp_clk) disable iff (!rst_fifo_smp_n)
    iq_in_ready |-> fifo_smp_run);

  no_underrun_before_start: assert property (@(posedge clk_core) disable iff (!rst_fifo_core_n || !core_run)
    underrun |-> $past(started));

endmodule
