# PORT BUDGETS
# Inputs from top registers arrive 40% into the clk_core period, and outputs leave by 40%.
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "hist_data*"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "rst_*core_n"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.533]

# Sample-domain resets arrive 40% into the smp_clk period.
[[timing.port]]
name = "rst_*smp_n"
modes = ["func"]
input_ns = [0.0, 1.628]

# Output stream: the top's 1.83 ns and 0.205 ns for its wiring from the lane to the pins.
[[timing.port]]
name = "iq_out_*"
modes = ["func"]
input_ns = [0.0, 2.035]
output_ns = [0.0, 2.035]

# Scan outputs outside shift, on clk_core.
[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.089]

# Every port while shifting: the tester's 4 ns and 1 ns for the top's wiring.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where chain 1 passes from one clock tree to the next, open while the launching clock is low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.write_gray", "u_output_fifo.read_gray"]
gated_by = ["fifo_core_run", "fifo_smp_run"]
reason = "output FIFO Gray pointers between the core and sample clocks; each side's synchronizers are cleared while that side is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.fifo_smp_run"]
reason = "the sample side's run flag, set once its handshake has stopped and its reset has ended, lets the core side leave reset after it"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.storage*"]
reason = "output FIFO words, read only behind the synchronized write pointer"

[[allow]]
what = "unread_input"
names = ["rec_path", "scan_mode"]
reason = "rec_path is part of the record broadcast to every lane, which orders its paths by rec_first and rec_last alone; the lane's only test logic is its clock gate, which takes scan_en"
