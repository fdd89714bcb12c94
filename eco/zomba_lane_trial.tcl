# TRIAL OF THE METAL-ONLY PATH
# Two spare inverters of cluster g12 in series ahead of two of the three loads of net _05423_,
# so that the logic is unchanged. The net's worst setup slack at SS was 490 ps (598 ps through
# these two loads) and its hold slack at FF 62 ps, and each of its pins lies within 1.3 um of
# the middle of the cluster's inverters.
set metal_eco {
  net _05423_
  spares {spare_g12_inv_0 spare_g12_inv_1}
  loads {_32246_/A1 _32246_/C1}
}
