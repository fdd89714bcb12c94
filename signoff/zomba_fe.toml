include = ["signoff/zomba_fe.limits.toml", "signoff/zomba_fe.level.toml"]
design = "design.json"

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
