// Makes lane 5's output FIFO run flag resolve one clk_core edge late in its first synchronizer stage.
module lane_sync_late;

  // Each rise of the first stage is forced back low until the next falling clock edge, so the
  // stage holds its old value over one rising edge and takes the flag at the one after, as a
  // flop that went metastable and settled low would. The stage is armed again when the flag falls.
  bit armed = 1'b1;
  int delayed = 0;

  always @(negedge zomba_fe_tb.dut.u_lane_5.u_run_sync.async_in)
    armed = 1'b1;

  always @(posedge zomba_fe_tb.dut.u_lane_5.u_run_sync.stage1) begin
    if (armed) begin
      armed = 1'b0;
      force zomba_fe_tb.dut.u_lane_5.u_run_sync.stage1 = 1'b0;
      @(negedge zomba_fe_tb.dut.u_lane_5.u_run_sync.clk);
      release zomba_fe_tb.dut.u_lane_5.u_run_sync.stage1;
      delayed++;
    end
  end

  final
    $display("LATE SYNCHRONIZER: lane 5 run flag %0d rises taken one edge late", delayed);

endmodule
