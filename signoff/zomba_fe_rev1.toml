include = ["signoff/zomba_fe.limits.toml", "signoff/zomba_fe.level.toml"]
design = "designs/zomba_fe_rev1.json"

# METAL REVISION 1
# The top of release 1.1.1: the routed 1.1 top with the ID's revision bit 0 set through a
# spare inverter, around the changed lane.
[files]
synth = "build/rev1/zomba_fe/synth/zomba_fe.v"
def = "build/rev1/zomba_fe/final/zomba_fe.def"
gds = "build/rev1/zomba_fe/final/zomba_fe.gds"

# HARDENED LANE
[[macro]]
name = "zomba_lane"
lef = "build/rev1/zomba_lane/views/zomba_lane.lef"
gds = "build/rev1/zomba_lane/final/zomba_lane.gds"
lib = { slow = "build/rev1/zomba_lane/views/zomba_lane_ss.lib", typical = "build/rev1/zomba_lane/views/zomba_lane_tt.lib", fast = "build/rev1/zomba_lane/views/zomba_lane_ff.lib" }
report = "build/signoff/zomba_lane_rev1/report.json"

[frozen]
start = "build/rev1/zomba_fe/start/zomba_fe.def"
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
