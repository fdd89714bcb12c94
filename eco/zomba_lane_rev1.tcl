# SATURATE FOR WRITTEN SAMPLES
# Metal revision 1. The 1.1 register stat_clamp becomes clamp_q, the flag of the sample held
# in sample_q, and a spare flip-flop on the same gated clock registers the new flag:
#   stat_clamp <= fifo_core_run & write_q & !full & clamp_q
# While the core side runs and write_q is set, stat_overflow's next state equals full, so
# that state stands in for full. The spare flip-flop has QN alone: its D takes the complement
# and its QN drives the port's buffer, whose old driver is left open.
set clamp [eco_register u_output_fifo.stat_clamp]
set write [eco_register u_output_fifo.write_q]
set overflow [eco_register u_output_fifo.stat_overflow]
set run [eco_register fifo_core_run]
set near [list $clamp $write $overflow]

set writing [eco_spare nor2 $near]
eco_connect $writing A [eco_net $run QN]
eco_connect $writing B [eco_net $write QN]
eco_connect $writing Y saturate_writing

set kept [eco_spare nor2 $near]
eco_connect $kept A [eco_net $clamp QN]
eco_connect $kept B [eco_net $overflow D]
eco_connect $kept Y saturate_kept

set next [eco_spare nand2 $near]
eco_connect $next A saturate_writing
eco_connect $next B saturate_kept
eco_connect $next Y saturate_next_n

set flag [eco_spare dff $near [eco_clock_root [eco_net $clamp CLK]]]
eco_connect $flag D saturate_next_n
eco_drive [eco_port_input stat_clamp] $flag QN
