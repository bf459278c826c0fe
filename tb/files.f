+incdir+tb
tb/link_ref_model.sv
tb/link_top_model.sv
tb/link_top_tb.sv
