# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The kit's own model of the register file has the wrong ports.
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# CLOCKS
# The functional clocks run the clock controllers' capture counters in mode shift too.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "smp_clk"
modes = ["shift"]
period_ns = 4.06901
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# PORT BUDGETS
# Scan outputs outside shift, on clk_core.
[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.089]

# Every port while shifting: the tester's 4 ns.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
reason = "lockup latches where chains 16 and 17 pass from one clock tree to the next, open while the launching clock is low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n"]
reason = "raw resets assert asynchronously and release through two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["gen_carrier*.u_input_buffer.write_gray", "gen_carrier*.u_input_buffer.read_gray"]
gated_by = ["gen_carrier*.u_input_buffer.core_run", "gen_carrier*.u_input_buffer.fifo_smp_run"]
reason = "input FIFO Gray pointers between the sample and core clocks; each side's synchronizers are cleared while that side is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["gen_carrier*.u_input_buffer.fifo_smp_run"]
reason = "the sample side's run flag, set once its handshake has stopped and its reset has ended, lets the core side leave reset after it"

[[crossing]]
scheme = "qualified"
from = ["gen_carrier*.u_input_buffer.storage*"]
reason = "input FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_bridge.request", "u_host_bridge.acknowledge", "u_ahb_regs.commit_request", "u_core_regs.commit_done", "u_core_regs.active_page"]
reason = "host request and acknowledge levels, commit request and done, and the active page"

[[crossing]]
scheme = "qualified"
from = ["u_host_bridge.request_write", "u_host_bridge.request_addr", "u_host_bridge.request_wdata", "u_host_bridge.response_rdata", "u_ahb_regs.staged_enable", "u_ahb_regs.staged_freq", "u_ahb_regs.commit_page"]
reason = "request, response and staged configuration are held while their handshake or commit is pending and taken behind its synchronizer"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so htrans[1] alone tells a transfer"
