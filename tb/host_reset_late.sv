// Makes the AHB slave's request flops see a fall of the core reset one hclk edge late, where that
// fall comes between two hclk edges.
//
// The slave reads the core reset at its port core_rst_hclk_n. A fall of that signal between two
// hclk edges can come inside the setup window of the next edge, where each flop that the edge
// loads from it takes the value from before or after the fall on its own. Plain RTL simulation
// loads every flop alike, so this module holds one split: at the first edge after such a fall,
// every register that the slave loads through local_write (the commit request and its page, the
// staging registers and the table word) loads as it would with the core out of reset, while the
// response flops see the reset. A signal that falls only at hclk edges, as a register's output
// does, has no such edge and is never held.
module host_reset_late;

  realtime last_edge = -1.0;
  int falls = 0;
  int held = 0;
  logic live_refused;
  logic live_write;

  always @(posedge zomba_fe_tb.dut.u_ahb_regs.hclk)
    last_edge = $realtime;

  // local_write as the slave decodes a transfer with the core out of reset
  always_comb begin
    live_refused = zomba_fe_tb.dut.u_ahb_regs.write
                   && (zomba_fe_tb.dut.u_ahb_regs.is_id || zomba_fe_tb.dut.u_ahb_regs.is_status
                       || (zomba_fe_tb.dut.u_ahb_regs.is_table && zomba_fe_tb.dut.u_ahb_regs.table_active)
                       || (zomba_fe_tb.dut.u_ahb_regs.busy
                           && (zomba_fe_tb.dut.u_ahb_regs.is_enable || zomba_fe_tb.dut.u_ahb_regs.is_freq
                               || zomba_fe_tb.dut.u_ahb_regs.is_table)));
    live_write = zomba_fe_tb.dut.u_ahb_regs.state == 3'd1   // DECODE
                 && zomba_fe_tb.dut.u_ahb_regs.hresetn && zomba_fe_tb.dut.u_ahb_regs.write
                 && zomba_fe_tb.dut.u_ahb_regs.word_access && zomba_fe_tb.dut.u_ahb_regs.mapped
                 && !live_refused && !zomba_fe_tb.dut.u_ahb_regs.needs_bridge;
  end

  always @(negedge zomba_fe_tb.dut.u_ahb_regs.core_rst_hclk_n) begin
    falls++;
    if ($realtime != last_edge) begin
      held++;
      force zomba_fe_tb.dut.u_ahb_regs.local_write = live_write;
      @(posedge zomba_fe_tb.dut.u_ahb_regs.hclk);
      #0.01;
      release zomba_fe_tb.dut.u_ahb_regs.local_write;
    end
  end

  final
    $display("LATE RESET VIEW: %0d falls of the slave's core reset, %0d between hclk edges taken one edge late by the request's flops",
             falls, held);

endmodule
