# POOL_USED bit 16: the pool full, read like the credits taken.
# D = (read of POOL_USED and pool full) or the old data
#   = not ((not read or not full) and not data): an OAI21 over the two low-sense
#     signals and the old data inverted
eco_anchor {u_axi_regs.read_hold[16]$*}
set data [eco_pin_net {u_axi_regs.read_hold[16]$*} D]
eco_gate data_low sg13g2_inv_2 [list A $data]
eco_gate full_read sg13g2_o21ai_1 {A1 pool_used_not_read A2 pool_not_full B1 data_low}
eco_load {u_axi_regs.read_hold[16]$*} D full_read

# metal revision 1: bit 0 read from its high tie cell
eco_move_loads [eco_pin_net {u_axi_regs.g_metal_revision[0].u_bit.u_tie_low} L_LO] \
  [eco_pin_net {u_axi_regs.g_metal_revision[0].u_bit.u_tie_high} L_HI]
