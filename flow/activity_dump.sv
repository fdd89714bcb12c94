// Dumps lane 0 of the bench's top, ports included, to the file that +activity_vcd names. It
// runs as a second top beside the bench, which stays as it is, so that synthesis can weigh
// power by the workload's switching at the lane's ports.
module activity_dump;
  string path;

  initial begin
    if ($value$plusargs("activity_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, zomba_fe_tb.dut.u_lane_0);
    end
  end
endmodule
