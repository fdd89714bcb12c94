include = ["signoff/zomba_lane.limits.toml", "signoff/zomba_lane.level.toml"]
design = "designs/zomba_lane_rev1.json"

# METAL REVISION 1
# The lane of release 1.1.1: the routed 1.1 lane with the SATURATE change wired from spares.
# Its RTL and bench are the patched copy, and its reference netlist is that copy's synthesis.
[files]
synth = "build/rev1/zomba_lane/synth/zomba_lane.v"
def = "build/rev1/zomba_lane/final/zomba_lane.def"
gds = "build/rev1/zomba_lane/final/zomba_lane.gds"

# The start is the routed 1.1 lane, copied before the change. Logic and netlist are left out,
# since the function changes; equiv and rtl compare the new netlist with the patched copy.
[frozen]
start = "build/rev1/zomba_lane/start/zomba_lane.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The new flag register is a spare flip-flop wired in metal, which keeps the spare's instance
# name, so the RTL check cannot pair it by name and what it feeds rests on the random runs.
# equiv proves it against the patched synthesis, with registers matched by function.
[[retimed]]
registers = ["u_output_fifo.clamp_written"]
reason = "metal revision 1 builds clamp_written from a spare flip-flop, which keeps its spare instance name"
