include = ["signoff/zomba_fe.limits.toml", "signoff/zomba_fe.level.toml"]
design = "design.json"

# MODES
# The constraints take the clk_core period from CLK_CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/zomba_fe.func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/zomba_fe.shift.sdc"]
vars = { CLK_CORE_PERIOD_PS = "888.9" }

[files]
synth = "build/zomba_fe/synth/zomba_fe.v"
def = "build/zomba_fe/final/zomba_fe.def"
gds = "build/zomba_fe/final/zomba_fe.gds"

# HARDENED LANE
[[macro]]
name = "zomba_lane"
lef = "build/zomba_lane/views/zomba_lane.lef"
gds = "build/zomba_lane/final/zomba_lane.gds"
lib = { slow = "build/zomba_lane/views/zomba_lane_ss.lib", typical = "build/zomba_lane/views/zomba_lane_tt.lib", fast = "build/zomba_lane/views/zomba_lane_ff.lib" }

# RELEASE 1.2 POWER
# The chip at TT in the workload. The memories' share rests on their abstract views and is an
# estimate, so the chip total is one too.
[[goal]]
figure = "power_mw"
max = 280.0

# The lanes and the top's own cells may take 117 mW together. With each lane at most 13.0 mW by
# its own goal, the top's own cells, the chip less its hardened lanes and memories, take at most
# 117 - 8 x 13.0 mW.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 13.0

# BENCH RUNS BEYOND THE DESIGN'S TWELVE
# The design's bench holds the most runs that it may, so later cases run the same bench from
# here. They count for the mutants and coverage, but not under the release bars.
[[extra_bench]]
top = "zomba_fe_tb"
files = ["tb/zomba_fe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=output_full", "+test=reset_core_sweep", "+test=reset_core_tags", "+test=reset_core_capture",
            "+test=overrun_window_1125", "+test=host_wait", "+test=commit_reset",
            "+test=commit_reapply", "+test=readonly_write", "+test=output_start",
            "+test=restart_pulse_taken", "+test=output_start_pulse",
            "+test=commit_in_reset", "+test=commit_reset_race"]
