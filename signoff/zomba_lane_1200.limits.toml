kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.0]

# Outline of release 1.2, kept by the 1.2 GHz grade: 65.556 x 113.04 um, sized at 58% utilization.
[[goal]]
figure = "die_area_um2"
max = 7411
