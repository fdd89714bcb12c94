# TRIAL OF THE METAL-ONLY PATH
# Two spare inverters in series between the output FIFO's sample-side run flag and every load of
# its output, so that the logic is unchanged. The flag is on smp_clk, whose 4.07 ns period leaves
# its paths room for the pair. It is found by its RTL name, so the trial holds on any build.
set register [eco_register u_output_fifo.stream_run]
set net [eco_net $register QN]
set loads [lmap term [[eco_find_net $net] getITerms] {
  expr {[$term isInputSignal] ? [list [[$term getInst] getName] [[$term getMTerm] getName]] : [continue]}
}]
set near [lmap load $loads {lindex $load 0}]

set first [eco_spare inv $near]
set second [eco_spare inv $near]
eco_connect $first A $net
eco_connect $first Y ${first}_out
eco_connect $second A ${first}_out
eco_connect $second Y ${second}_out
foreach load $loads {
  eco_connect {*}$load ${second}_out
}
set changed_nets [list $net ${first}_out ${second}_out]
