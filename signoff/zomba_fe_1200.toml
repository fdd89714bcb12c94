include = ["signoff/zomba_fe_1200.limits.toml", "signoff/zomba_fe.level.toml"]
design = "designs/zomba_fe_1200.json"

# MODES
# The constraints take the clk_core period from CLK_CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/zomba_fe.func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "833.33" }

[[mode]]
name = "shift"
sdc = ["constraints/zomba_fe.shift.sdc"]
vars = { CLK_CORE_PERIOD_PS = "833.33" }

[files]
synth = "build/zomba_fe/synth/zomba_fe.v"
def = "build/zomba_fe/final/zomba_fe.def"
gds = "build/zomba_fe/final/zomba_fe.gds"

# HARDENED LANE
[[macro]]
name = "zomba_lane"
lef = "build/zomba_lane/views/zomba_lane.lef"
gds = "build/zomba_lane/final/zomba_lane.gds"
report = "build/signoff/zomba_lane_1200/report.json"
lib = { slow = "build/zomba_lane/views/zomba_lane_ss.lib", typical = "build/zomba_lane/views/zomba_lane_tt.lib", fast = "build/zomba_lane/views/zomba_lane_ff.lib" }

# POWER
# At TT in the workload, at most what the 1.2 GHz clock costs release 1.2's layout (runs/44),
# rounded down: the chip 268.996 mW, its memories' share an estimate from their abstract views,
# and the top's own cells, the chip less its hardened lanes and memories, 12.854 mW. The lanes and
# the top's own cells may take 115.8 mW together, which binds with the lane's 12.87 mW.
[[goal]]
figure = "power_mw"
max = 268.9

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 12.85

# BENCH RUNS BEYOND THE DESIGN'S TWELVE
# The design's bench holds the most runs that it may, so later cases run the same bench from
# here. They count for the mutants and coverage, but not under the release bars.
[[extra_bench]]
top = "zomba_fe_tb"
files = ["tb/zomba_fe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=output_full", "+test=reset_core_sweep", "+test=reset_core_tags", "+test=reset_core_capture",
            "+test=overrun_window_1200", "+test=host_wait", "+test=commit_reset",
            "+test=commit_reapply", "+test=readonly_write", "+test=output_start",
            "+test=restart_pulse_taken", "+test=output_start_pulse",
            "+test=commit_in_reset", "+test=commit_reset_race"]
