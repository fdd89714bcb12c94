# TRIAL OF THE METAL-ONLY PATH
# Two spare inverters in series ahead of two of the three loads of net _05423_, so that the
# logic is unchanged. The net's worst setup slack at SS was 490 ps (598 ps through these two
# loads) and its hold slack at FF 62 ps, and the nearest cluster's inverters lie within 1.3 um.
set net _05423_
set loads {{_32246_ A1} {_32246_ C1}}

set first [eco_spare inv {_32246_}]
set second [eco_spare inv {_32246_}]
eco_connect $first A $net
eco_connect $first Y ${first}_out
eco_connect $second A ${first}_out
eco_connect $second Y ${second}_out
foreach load $loads {
  eco_connect {*}$load ${second}_out
}
set changed_nets [list $net ${first}_out ${second}_out]
