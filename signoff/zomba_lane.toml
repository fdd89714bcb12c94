include = ["signoff/zomba_lane.limits.toml", "signoff/zomba_lane.level.toml"]
design = "designs/zomba_lane.json"

# MODES
# The constraints take the clk_core period from CLK_CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/zomba_lane.func.sdc"]
vars = { CLK_CORE_PERIOD_PS = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/zomba_lane.shift.sdc"]
vars = { CLK_CORE_PERIOD_PS = "888.9" }

[files]
synth = "build/zomba_lane/synth/zomba_lane.v"
def = "build/zomba_lane/final/zomba_lane.def"
gds = "build/zomba_lane/final/zomba_lane.gds"

# RELEASE 1.2 POWER
# The lane at TT in the workload, with its stages clocked only with a record.
[[goal]]
figure = "power_mw"
max = 13.0

# BENCH RUNS BEYOND THE DESIGN'S TWELVE
# The design's bench holds the most runs that it may, so later cases run the same bench from
# here. They count for the mutants and coverage, but not under the release bars.
[[extra_bench]]
top = "zomba_fe_tb"
files = ["rtl/top/ahb_regs.sv", "rtl/top/bank_wrapper.sv", "rtl/top/clock_controller.sv", "rtl/top/core_regs.sv", "rtl/top/history.sv", "rtl/top/host_bridge.sv", "rtl/top/input_buffer.sv", "rtl/top/metal_revision.sv", "rtl/top/path_engine.sv", "rtl/top/regfile_wrapper.sv", "rtl/top/strobe_in.sv", "rtl/top/zomba_fe.sv", "tb/models/fakeram7_256x32.v", "tb/models/fakeregfile_32x46.v", "tb/zomba_fe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=output_full", "+test=reset_core_sweep", "+test=reset_core_tags", "+test=reset_core_capture",
            "+test=restart_pulse_taken", "+test=output_start_pulse"]
