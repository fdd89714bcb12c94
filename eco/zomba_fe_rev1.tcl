# METAL REVISION 1
# Bit 0 of the ID register's revision field: its tie-low cell drives a spare inverter, whose
# output takes the bit's loads.
set tie [eco_instance {u_ahb_regs.u_metal_revision.gen_bit[0].gen_zero.u_tie}]
set bit [eco_net $tie L]
set inverter [eco_spare inv [list $tie]]
eco_move_loads $bit revision_bit_0
eco_connect $inverter A $bit
eco_connect $inverter Y revision_bit_0
