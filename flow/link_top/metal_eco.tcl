# POOL_USED bit 16: the pool full, read like the credits taken.
# D = (read of POOL_USED and pool full) or the old data
#   = not ((not read or not full) and not data): an OAI21 over the two low-sense
#     signals and the old data inverted
# The pool's fill comes from the credit pool's comparator, which lies on the path of
# the pool's count and far from the register file: a spare buffer beside the
# comparator carries it, so that the count's path keeps its load (wired straight to
# the register file's cluster, the net took 0.31 pF and the count missed setup by
# 0.20 ns in flat timing).
eco_anchor {u_axi_regs.read_hold[16]$*}
eco_anchor_driver pool_not_full
eco_gate full_far sg13g2_buf_4 {A pool_not_full}
eco_anchor {u_axi_regs.read_hold[16]$*}
set data [eco_pin_net {u_axi_regs.read_hold[16]$*} D]
eco_gate data_low sg13g2_inv_2 [list A $data]
eco_gate full_read sg13g2_o21ai_1 {A1 pool_used_not_read A2 full_far B1 data_low}
eco_load {u_axi_regs.read_hold[16]$*} D full_read

# metal revision 1: bit 0 read from its high tie cell
eco_move_loads [eco_pin_net {u_axi_regs.g_metal_revision[0].u_bit.u_tie_low} L_LO] \
  [eco_pin_net {u_axi_regs.g_metal_revision[0].u_bit.u_tie_high} L_HI]
