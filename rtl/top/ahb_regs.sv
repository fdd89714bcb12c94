// AHB-Lite slave with the register map, staging registers and commit request.
module ahb_regs (
  input  logic          hclk,
  input  logic          hresetn,
  // AHB-Lite
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic          hresp,
  output logic [31:0]   hrdata,
  // synchronized resets of the other domains
  input  logic          core_rst_hclk_n,   // core reset from one register in hclk, as STATUS.CORE_RESET shows it
  input  logic          smp_rst_hclk_n,
  // host bridge
  output logic          bridge_start,
  output logic          bridge_load,     // bridge_start may rise in the next cycle
  output logic          bridge_write,
  output logic [11:0]   bridge_addr,
  output logic [45:0]   bridge_wdata,
  input  logic          bridge_ready,
  input  logic          bridge_resp_valid,
  input  logic [45:0]   bridge_resp_rdata,
  // commit and configuration
  output logic          commit_request,
  output logic          commit_page,     // the page that the commit puts live
  input  logic          commit_done,
  input  logic          active_page,
  output logic [7:0]    staged_enable,
  output logic [8*34-1:0] staged_freq
);

  localparam logic [23:0] ID_BASE = 24'h5A4F_13;   // device code and base-layer release 1.3

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CORE_START,
    CORE_WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic [11:0] addr;
  logic        write;
  logic [2:0]  size;
  logic        done_sync;
  logic        page_sync;
  logic [3:0]  quiet;
  logic        busy;
  logic        staging_clear;
  logic        staging_reset;
  logic [31:0] table_low;      // word 0 of a table write
  logic [13:0] table_high;     // word 1 of the last table read

  logic [7:0]  metal_rev;      // metal revision, from tie cells
  logic        word_access;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_core_register;
  logic        is_enable;
  logic        is_freq;
  logic        is_table;
  logic        table_active;
  logic        table_word1;
  logic        mapped;
  logic        refused;
  logic        access_error;
  logic        needs_bridge;
  logic        local_done;
  logic        local_write;
  logic        core_abort;
  logic        core_done;
  logic [2:0]  freq_carrier;
  logic [33:0] freq_value;
  logic [31:0] local_rdata;

  // ADDRESS PHASE
  assign accept = hsel && htrans[1] && hready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      addr  <= '0;
      write <= 1'b0;
      size  <= '0;
    end else if (accept) begin
      addr  <= haddr;
      write <= hwrite;
      size  <= hsize;
    end
  end

  // DECODE
  assign word_access      = size == 3'b010 && addr[1:0] == 2'b00;
  assign is_id            = addr[11:2] == 10'h000;
  assign is_ctrl          = addr[11:2] == 10'h001;
  assign is_status        = addr[11:2] == 10'h002;
  assign is_core_register = addr[11:5] == 7'd0 && addr[4:2] >= 3'd3;
  assign is_enable        = addr[11:2] == 10'h008;
  assign is_freq          = addr[11:6] == 6'b000001;
  assign is_table         = !addr[11] && addr[10] != addr[9] && addr[4:3] != 2'b11;
  assign table_active     = addr[10];
  assign table_word1      = addr[2];
  assign mapped           = is_id || is_ctrl || is_status || is_core_register || is_enable || is_freq || is_table;

  // A commit requested in a core reset would be taken after the release, so it is refused.
  assign refused = write && (is_id || is_status || (is_table && table_active) || (busy && (is_enable || is_freq || is_table))
                             || (is_ctrl && hwdata[0] && !core_rst_hclk_n));

  assign access_error = !word_access || !mapped || refused || ((is_core_register || is_table) && !core_rst_hclk_n);

  // Word 0 of a table read and word 1 of a table write cross to the core; the other two stay here.
  assign needs_bridge = is_core_register || (is_table && (write == table_word1));

  // STATE
  assign local_done  = state == DECODE && !access_error && !needs_bridge;
  assign local_write = local_done && write && hresetn;
  assign core_abort  = (state == CORE_START || state == CORE_WAIT) && !core_rst_hclk_n;
  assign core_done   = state == CORE_WAIT && core_rst_hclk_n && bridge_resp_valid;

  assign bridge_start = hresetn && bridge_ready && core_rst_hclk_n
                        && ((state == DECODE && !access_error && needs_bridge) || state == CORE_START);

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        state_next = accept ? DECODE : IDLE;
      end
      DECODE: begin
        if (access_error) begin
          state_next = ERROR_FIRST;
        end else if (!needs_bridge) begin
          state_next = IDLE;
        end else if (bridge_start) begin
          state_next = CORE_WAIT;
        end else begin
          state_next = CORE_START;
        end
      end
      CORE_START: begin
        if (core_abort) begin
          state_next = ERROR_FIRST;
        end else if (bridge_start) begin
          state_next = CORE_WAIT;
        end
      end
      CORE_WAIT: begin
        if (core_abort) begin
          state_next = ERROR_FIRST;
        end else if (core_done) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      state     <= state_next;
      hreadyout <= state_next == IDLE || state_next == ERROR_LAST;
      hresp     <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
    end
  end

  // High exactly in the states that can start the bridge, for its request clock gate
  always_ff @(posedge hclk) begin
    bridge_load <= hresetn && (state_next == DECODE || state_next == CORE_START);
  end

  // BRIDGE REQUEST
  assign bridge_write = write;
  assign bridge_addr  = addr;
  assign bridge_wdata = is_table ? {hwdata[13:0], table_low} : {14'd0, hwdata};

  // METAL REVISION
  metal_revision #(
    .VALUE (8'h00)
  ) u_metal_revision (
    .revision (metal_rev)
  );

  // READ DATA
  assign freq_carrier = addr[5:3];
  assign freq_value   = staged_freq[34*freq_carrier +: 34];

  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = {ID_BASE, metal_rev};
    end
    if (is_ctrl) begin
      local_rdata = {31'd0, busy};
    end
    if (is_status) begin
      local_rdata = {28'd0, !smp_rst_hclk_n, !core_rst_hclk_n, page_sync, busy};
    end
    if (is_enable) begin
      local_rdata = {24'd0, staged_enable};
    end
    if (is_freq) begin
      local_rdata = addr[2] ? {30'd0, freq_value[33:32]} : freq_value[31:0];
    end
    if (is_table) begin
      local_rdata = {18'd0, table_high};
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (local_done) begin
      hrdata <= write ? 32'd0 : local_rdata;
    end else if (core_done) begin
      hrdata <= write ? 32'd0 : bridge_resp_rdata[31:0];
    end
  end

  // TABLE WORDS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      table_low  <= '0;
      table_high <= '0;
    end else begin
      if (local_write && is_table) begin
        table_low <= hwdata;
      end
      if (core_done && !write && is_table) begin
        table_high <= bridge_resp_rdata[45:32];
      end
    end
  end

  // COMMIT HANDSHAKE
  zomba_sync2 u_done_sync (
    .clk      (hclk),
    .rst_n    (core_rst_hclk_n),
    .async_in (commit_done),
    .sync_out (done_sync)
  );

  zomba_sync2 u_page_sync (
    .clk      (hclk),
    .rst_n    (core_rst_hclk_n),
    .async_in (active_page),
    .sync_out (page_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_request <= 1'b0;
    end else if (local_write && is_ctrl && hwdata[0] && !busy) begin
      commit_request <= 1'b1;
    end else if (done_sync) begin
      commit_request <= 1'b0;
    end
  end

  // The page inactive when COMMIT is written, held with the staged values while the commit is pending.
  always_ff @(posedge hclk) begin
    if (local_write && is_ctrl && hwdata[0] && !busy) begin
      commit_page <= !page_sync;
    end
  end

  // The pending state lasts until the acknowledge has been low for four cycles. A request dropped by hresetn
  // may still be taken by the core for about three clk_core cycles, so the staged values must stay put until then.
  // No reset: the chain fills from known values within four cycles of the resets.
  always_ff @(posedge hclk) begin
    quiet <= {quiet[2:0], !commit_request && !done_sync};
  end

  assign busy = commit_request || !(&quiet);

  // hresetn clears the staging registers once no commit can take them.
  always_ff @(posedge hclk) begin
    staging_clear <= (!hresetn || staging_clear) && busy;
  end

  assign staging_reset = (!hresetn || staging_clear) && !busy;

  // STAGING REGISTERS
  always_ff @(posedge hclk) begin
    if (local_write && is_enable) begin
      staged_enable <= hwdata[7:0];
    end else if (staging_reset) begin
      staged_enable <= '0;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_freq
    always_ff @(posedge hclk) begin
      if (local_write && is_freq && freq_carrier == k && !addr[2]) begin
        staged_freq[34*k +: 32] <= hwdata;
      end else if (staging_reset) begin
        staged_freq[34*k +: 32] <= '0;
      end
    end

    always_ff @(posedge hclk) begin
      if (local_write && is_freq && freq_carrier == k && addr[2]) begin
        staged_freq[34*k+32 +: 2] <= hwdata[1:0];
      end else if (staging_reset) begin
        staged_freq[34*k+32 +: 2] <= '0;
      end
    end
  end

endmodule
