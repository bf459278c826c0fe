# status counter 7, bit 3: replay in progress, the replay unit's send pointer
# behind the next sequence number or its buffer read of a replayed frame
eco_anchor {u_status.status_data[3]$_DFF_PN0_}
set data [eco_pin_net {u_status.status_data[3]$_DFF_PN0_} D]
eco_gate active_low sg13g2_nor2_1 {A replaying B reading}
eco_gate select_low sg13g2_nand2_1 {A select_low_pair B select_high}
eco_gate data_low sg13g2_inv_2 [list A $data]
eco_gate data_next sg13g2_o21ai_1 {A1 select_low A2 active_low B1 data_low}
eco_load {u_status.status_data[3]$_DFF_PN0_} D data_next
