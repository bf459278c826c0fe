# The top's patch of run rel-10, a bad case for the metal timing gate: the pool's
# fill is wired from the credit pool's comparator straight to the register file's
# cluster, with no buffer, so the comparator's net carries about 0.3 pF and the
# pool count misses setup.
eco_anchor {u_axi_regs.read_hold[16]$*}
set data [eco_pin_net {u_axi_regs.read_hold[16]$*} D]
eco_gate data_low sg13g2_inv_2 [list A $data]
eco_gate full_read sg13g2_o21ai_1 {A1 pool_used_not_read A2 pool_not_full B1 data_low}
eco_load {u_axi_regs.read_hold[16]$*} D full_read

eco_move_loads [eco_pin_net {u_axi_regs.g_metal_revision[0].u_bit.u_tie_low} L_LO] \
  [eco_pin_net {u_axi_regs.g_metal_revision[0].u_bit.u_tie_high} L_HI]
