# SATURATE FOR WRITTEN SAMPLES
# Metal revision 1. The 1.1 register stat_clamp keeps its name and flags the sample held in
# sample_q, and a spare flip-flop on the same gated clock registers the new flag:
#   clamp_written <= fifo_core_run & write_q & !full & stat_clamp
# While the core side runs and write_q is set, stat_overflow's next state equals full, so that
# state stands in for full. The spare takes over the path from stat_clamp to the port, and its
# output net is named after the RTL register, so that the registers pair by name.
set clamp [eco_register u_output_fifo.stat_clamp]
set write [eco_register u_output_fifo.write_q]
set overflow [eco_register u_output_fifo.stat_overflow]
set run [eco_register fifo_core_run]
set path [eco_port_path stat_clamp $clamp]
set near [list $clamp $write $overflow]

set writing [eco_spare nor2 $near]
eco_connect $writing A [eco_net $run QN]
eco_connect $writing B [eco_net $write QN]
eco_connect $writing Y saturate_writing

set kept [eco_spare nor2 $near]
eco_connect $kept A [eco_net $clamp QN]
eco_connect $kept B [eco_net $overflow D]
eco_connect $kept Y saturate_kept

set next_n [eco_spare nand2 $near]
eco_connect $next_n A saturate_writing
eco_connect $next_n B saturate_kept
eco_connect $next_n Y saturate_next_n

set next [eco_spare inv $near]
eco_connect $next A saturate_next_n
eco_connect $next Y saturate_next

set flag [eco_spare dff $near [eco_clock_root [eco_net $clamp CLK]]]
eco_connect $flag D saturate_next
eco_connect $flag QN u_output_fifo.clamp_written
eco_connect {*}$path u_output_fifo.clamp_written
