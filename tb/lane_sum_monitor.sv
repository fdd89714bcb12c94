// Checks in every lane that a path sum ends only where the lane's output FIFO takes it.
module lane_sum_monitor;

  // A sum may find the write refused only in the cycle in which a reset is asserted. Beside the
  // lane's own assertion this also requires the FIFO's core side to be running, which the
  // assertion leaves out, so that a sum dropped by a FIFO still coming out of reset is seen.
  int sums = 0;
  int misses = 0;

  `define LANE_SUM_CHECK(K) \
    logic fifo_reset_q_``K; \
    always @(posedge zomba_fe_tb.dut.u_lane_``K.clk_core) begin \
      if (zomba_fe_tb.dut.u_lane_``K.rst_core_n === 1'b1 && zomba_fe_tb.dut.u_lane_``K.sum_done === 1'b1) begin \
        sums++; \
        if (!(zomba_fe_tb.dut.u_lane_``K.fifo_write_allowed === 1'b1 && zomba_fe_tb.dut.u_lane_``K.fifo_core_run === 1'b1) \
            && !(zomba_fe_tb.dut.u_lane_``K.rst_fifo_core_n === 1'b0 && fifo_reset_q_``K === 1'b1)) begin \
          misses++; \
          $error("lane %0d: path sum at %0t ps finds its FIFO refusing it", K, $time); \
        end \
      end \
      fifo_reset_q_``K <= zomba_fe_tb.dut.u_lane_``K.rst_fifo_core_n; \
    end

  `LANE_SUM_CHECK(0)
  `LANE_SUM_CHECK(1)
  `LANE_SUM_CHECK(2)
  `LANE_SUM_CHECK(3)
  `LANE_SUM_CHECK(4)
  `LANE_SUM_CHECK(5)
  `LANE_SUM_CHECK(6)
  `LANE_SUM_CHECK(7)

  final
    $display("LANE SUM MONITOR: %0d path sums checked in 8 lanes, %0d refused", sums, misses);

endmodule
