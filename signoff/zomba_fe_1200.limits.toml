kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_256x32 = 2.0
fakeregfile_32x46 = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 4.06901
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.0]

[[timing.port]]
name = "iq_*"
modes = ["func"]
input_ns = [0.0, 1.83]
output_ns = [0.0, 1.83]

[[timing.port]]
name = "timebase_strobe"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.38]
output_ns = [0.0, 1.25]

[[goal]]
figure = "bench_msps"
min = 61.44

# Outline of release 1.2, kept by the 1.2 GHz grade: eight lanes with channels of at most 12 um, the history band and the north strip.
[[goal]]
figure = "die_area_um2"
max = 153100
