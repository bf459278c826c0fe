# POOL_USED bit 16: the pool full, read like the credits taken
eco_anchor {u_axi_regs.read_hold[16]$*}
set data [eco_pin_net {u_axi_regs.read_hold[16]$*} D]
eco_gate full_read_low sg13g2_a21oi_1 [list A1 pool_used_read A2 pool_full B1 $data]
eco_gate full_read sg13g2_inv_2 {A full_read_low}
eco_load {u_axi_regs.read_hold[16]$*} D full_read

# metal revision 1: bit 0 read from its high tie cell
eco_move_loads [eco_pin_net {u_axi_regs.g_metal_revision[0].u_bit.u_tie_low} L_LO] \
  [eco_pin_net {u_axi_regs.g_metal_revision[0].u_bit.u_tie_high} L_HI]
