# release 2.1 on the spares of release 2.0 (DEUTZIA-PCC specification, section Revisions)
# op	instance	pin	net or reference register

# CONTROL[2] and its load mux, cluster 0
flop	spare_0_ahb_flop_1	-	u_ahb.control[1]$_DFFE_PP0P_
rename	spare_0_ahb_flop_1	Q	u_ahb.control[2]
connect	spare_0_mux2_1	A0	u_ahb.control[2]
connect	spare_0_mux2_1	A1	net4071
connect	spare_0_mux2_1	S	_01304_
connect	spare_0_mux2_1	X	eco_control_load
connect	spare_0_ahb_flop_1	D	eco_control_load

# ID bit 0, cluster 0
connect	spare_0_nor2_1	A	net4030
connect	spare_0_nor2_1	B	_01008_
connect	spare_0_nor2_1	Y	eco_hrdata0_n
connect	spare_0_inv_1	A	eco_hrdata0_n
connect	spare_0_inv_1	Y	eco_hrdata0
connect	output4030	A	eco_hrdata0

# CONTROL[2] read, cluster 0
connect	spare_0_nand2_1	A	_00808_
connect	spare_0_nand2_1	B	net2817
connect	spare_0_nand2_1	Y	eco_index1_n
connect	spare_0_nor2_2	A	eco_index1_n
connect	spare_0_nor2_2	B	_00839_
connect	spare_0_nor2_2	Y	eco_control_read
connect	spare_0_mux2_2	A0	net4052
connect	spare_0_mux2_2	A1	u_ahb.control[2]
connect	spare_0_mux2_2	S	eco_control_read
connect	spare_0_mux2_2	X	eco_hrdata2
connect	output4052	A	eco_hrdata2

# bank bit 77 on the bus side, cluster 2
flop	spare_2_ahb_core_flop_1	-	u_cdc.bank_send[76]$_DFFE_PP0P_
rename	spare_2_ahb_core_flop_1	Q	u_cdc.bank_send[77]
connect	spare_2_mux2_1	A0	u_cdc.bank_send[77]
connect	spare_2_mux2_1	A1	u_ahb.control[2]
connect	spare_2_mux2_1	S	_12020_
connect	spare_2_mux2_1	X	eco_bank_send_load
connect	spare_2_ahb_core_flop_1	D	eco_bank_send_load

# bank bit 77 held in the core, cluster 3
flop	spare_3_core_flop_0	-	u_cdc.bank_hold[76]$_DFFE_PP0P_
rename	spare_3_core_flop_0	Q	u_cdc.bank_hold[77]
connect	spare_3_mux2_1	A0	u_cdc.bank_send[77]
connect	spare_3_mux2_1	A1	u_cdc.bank_hold[77]
connect	spare_3_mux2_1	S	_09515_
connect	spare_3_mux2_1	X	eco_bank_hold_load
connect	spare_3_core_flop_0	D	eco_bank_hold_load

# bank bit 77 applied, cluster 2, with its load mux in cluster 7
flop	spare_2_core_flop_0	-	u_cdc.bank_applied[75]$_DFFE_PP0P_
rename	spare_2_core_flop_0	Q	u_cdc.bank_applied[77]
connect	spare_7_mux2_2	A0	u_cdc.bank_hold[77]
connect	spare_7_mux2_2	A1	u_cdc.bank_applied[77]
connect	spare_7_mux2_2	S	net7373
connect	spare_7_mux2_2	X	eco_bank_applied_load
connect	spare_2_core_flop_0	D	eco_bank_applied_load

# clip of the accepted sample, cluster 7
flop	spare_7_core_flop_0	-	u_canceller.difference_accepted$_DFF_PP0_
rename	spare_7_core_flop_0	Q	u_canceller.accepted_clipped
connect	spare_7_mux2_1	A0	u_canceller.accepted_clipped
connect	spare_7_mux2_1	A1	net7032
connect	spare_7_mux2_1	S	u_canceller.difference_accepted
connect	spare_7_mux2_1	X	eco_clipped_load
connect	spare_7_core_flop_0	D	eco_clipped_load

# update start: ADAPT & ~(SAT_HOLD & clipped), cluster 2
connect	spare_2_inv_1	A	u_cdc.bank_applied[75]
connect	spare_2_inv_1	Y	eco_adapt_n
connect	spare_2_a21oi_1	A1	u_cdc.bank_applied[77]
connect	spare_2_a21oi_1	A2	u_canceller.accepted_clipped
connect	spare_2_a21oi_1	B1	eco_adapt_n
connect	spare_2_a21oi_1	Y	eco_adapt_gated
connect	_32165_	A	eco_adapt_gated
