// Core-side registers: sticky status, active configuration, commit and path-table requests.
module core_regs (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          scan_en,
  // host bridge
  input  logic          core_req_valid,
  input  logic          core_req_write,
  input  logic [11:0]   core_req_addr,
  input  logic [45:0]   core_req_wdata,
  output logic          core_resp_valid,
  output logic [45:0]   core_resp_rdata,
  // datapath events
  input  logic          period_start,
  input  logic          period_accept,   // period_start one cycle ahead
  input  logic          strobe_overrun,
  input  logic [15:0]   path_clamp,
  input  logic [7:0]    carrier_underrun,
  input  logic [7:0]    lane_overflow,
  input  logic [7:0]    lane_saturate,
  // staged configuration (hclk)
  input  logic [7:0]    staged_enable,
  input  logic [8*34-1:0] staged_freq,
  input  logic          commit_request,
  input  logic          commit_page,
  output logic          commit_done,
  // active configuration
  output logic          active_page,
  output logic [7:0]    cfg_enable,
  output logic [8*34-1:0] cfg_freq,
  // path table
  output logic          host_rf_req,
  output logic          host_rf_write,
  output logic          host_rf_page,
  output logic [1:0]    host_rf_field,
  output logic [3:0]    host_rf_path,
  output logic [45:0]   host_rf_wdata,
  input  logic          host_rf_done,
  input  logic [45:0]   host_rf_rdata
);

  logic        commit_pending;
  logic        commit_apply;
  logic [7:0]  underrun;
  logic [7:0]  overflow;
  logic [7:0]  saturate;
  logic [15:0] clamp;
  logic [15:0] overrun_count;
  logic        register_access;
  logic        table_access;
  logic        write_underrun;
  logic        write_overflow;
  logic        write_saturate;
  logic        write_clamp;
  logic        write_overrun;
  logic [15:0] register_rdata;

  // COMMIT
  zomba_sync2 u_commit_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (commit_request),
    .sync_out (commit_pending)
  );

  assign commit_apply = commit_pending && !commit_done && period_start;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      commit_done <= 1'b0;
    end else if (commit_apply) begin
      commit_done <= 1'b1;
    end else if (!commit_pending) begin
      commit_done <= 1'b0;
    end
  end

  // The active configuration loads only at an accepted strobe, and its gate opens in the cycle of
  // period_start and while the reset is asserted. The reset takes the gate one edge to open, and a
  // sink may see a short reset at one edge only, since the synchronizer asserts it at once: the
  // registers therefore also reset at the edge after, from a copy of the reset one edge late.
  logic config_load;
  logic config_clk;
  logic config_reset_n;

  always_ff @(posedge clk_core) begin
    config_load <= !rst_core_n | period_accept;
    config_reset_n <= rst_core_n;
  end

  zomba_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // The staged values are held in hclk while the commit is pending, so they are stable here.
  always_ff @(posedge config_clk) begin
    if (!rst_core_n || !config_reset_n) begin
      active_page <= 1'b0;
      cfg_enable  <= '0;
      cfg_freq    <= '0;
    end else if (commit_apply) begin
      active_page <= commit_page;
      cfg_enable  <= staged_enable;
      cfg_freq    <= staged_freq;
    end
  end

  // ACCESS DECODE
  assign register_access = core_req_addr[11:5] == 7'd0 && core_req_addr[4:2] >= 3'd3;
  assign table_access    = core_req_addr[11] == 1'b0 && core_req_addr[10:9] != 2'b00 && core_req_addr[10:9] != 2'b11;

  assign write_underrun = core_req_valid && core_req_write && core_req_addr[11:2] == 10'h003;
  assign write_overflow = core_req_valid && core_req_write && core_req_addr[11:2] == 10'h004;
  assign write_saturate = core_req_valid && core_req_write && core_req_addr[11:2] == 10'h005;
  assign write_clamp    = core_req_valid && core_req_write && core_req_addr[11:2] == 10'h006;
  assign write_overrun  = core_req_valid && core_req_write && core_req_addr[11:2] == 10'h007;

  // STICKY FLAGS
  // An event in the cycle of a clearing write wins, so no event is lost.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      underrun <= '0;
      overflow <= '0;
      saturate <= '0;
      clamp    <= '0;
    end else begin
      underrun <= (underrun & ~(core_req_wdata[7:0] & {8{write_underrun}})) | carrier_underrun;
      overflow <= (overflow & ~(core_req_wdata[7:0] & {8{write_overflow}})) | lane_overflow;
      saturate <= (saturate & ~(core_req_wdata[7:0] & {8{write_saturate}})) | lane_saturate;
      clamp    <= (clamp & ~(core_req_wdata[15:0] & {16{write_clamp}})) | path_clamp;
    end
  end

  // OVERRUN COUNT
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      overrun_count <= '0;
    end else if (write_overrun) begin
      overrun_count <= {15'd0, strobe_overrun};
    end else if (strobe_overrun && overrun_count != 16'hFFFF) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // REGISTER READ
  always_comb begin
    case (core_req_addr[4:2])
      3'd3:    register_rdata = {8'd0, underrun};
      3'd4:    register_rdata = {8'd0, overflow};
      3'd5:    register_rdata = {8'd0, saturate};
      3'd6:    register_rdata = clamp;
      3'd7:    register_rdata = overrun_count;
      default: register_rdata = '0;
    endcase
  end

  // PATH TABLE REQUEST
  // Page, field and path are held in flops, so a commit during a read keeps the page it started with.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      host_rf_req <= 1'b0;
    end else if (core_req_valid && table_access) begin
      host_rf_req <= 1'b1;
    end else if (host_rf_done) begin
      host_rf_req <= 1'b0;
    end
  end

  logic request_clk;

  zomba_clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (core_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    host_rf_write <= core_req_write;
    host_rf_page  <= core_req_addr[10] ? active_page : !active_page;
    host_rf_field <= core_req_addr[4:3];
    host_rf_path  <= core_req_addr[8:5];
  end

  assign host_rf_wdata = core_req_wdata;

  // RESPONSE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_resp_valid <= 1'b0;
    end else begin
      core_resp_valid <= (core_req_valid && !table_access) || (host_rf_req && host_rf_done);
    end
  end

  always_ff @(posedge clk_core) begin
    if (host_rf_req && host_rf_done) begin
      core_resp_rdata <= host_rf_rdata;
    end else if (core_req_valid) begin
      core_resp_rdata <= (register_access && !core_req_write) ? {30'd0, register_rdata} : 46'd0;
    end
  end

  // CHECKS
  config_gate_open: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    commit_apply |-> config_load);

  // No commit can apply in the first cycle after a reset, where the configuration resets again.
  config_reset_after: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !config_reset_n |-> !commit_apply);

endmodule
