# instance	pin	net	function
# Staged bit: write data bit 5 at a CONTROL write, zero at the restore, which is the data net of the
# staged bit 5 of FINE_BAND, COARSE_BAND and MOIRE. The clock is the CONTROL gate's leaf of
# staged_bayer_order[1], a clkinvlp_4 25 um from spare_g18, named outright because clock_of: takes
# leaves of drive 6 or more. On the inv_1 leaf of staged_clip_all beside spare_g17 the flop's clock
# pin took 166 ps of slew at tt, over sign-off's 150 ps.
spare_g18_sdfxtp_1	D	_01062_	u_register_file.staged_clip_pause
spare_g18_sdfxtp_1	CLK	clknet_leaf_1__00580_	u_register_file.staged_clip_pause
spare_g18_sdfxtp_1	Q	metal_staged_clip_pause	u_register_file.staged_clip_pause
# Hold bit: the staged bit at an accepted commit, itself otherwise
spare_g17_mux2_1	S	net2873	load at a commit
spare_g17_mux2_1	A0	metal_hold_clip_pause	load at a commit
spare_g17_mux2_1	A1	metal_staged_clip_pause	load at a commit
spare_g17_mux2_1	X	metal_hold_clip_pause_next	load at a commit
spare_g17_sdfxtp_2	D	metal_hold_clip_pause_next	u_register_file.hold_clip_pause
spare_g17_sdfxtp_2	CLK	clock_of:u_register_file.hold_clip_all$_DFFE_PP_	u_register_file.hold_clip_pause
spare_g17_sdfxtp_2	Q	metal_hold_clip_pause	u_register_file.hold_clip_pause
# Active bit: the hold bit at a take, zero on every other clock of the active gate
spare_g17_mux2_2	S	net531	hold bit at a take
spare_g17_mux2_2	A0	spare_g17_lo	hold bit at a take
spare_g17_mux2_2	A1	metal_hold_clip_pause	hold bit at a take
spare_g17_mux2_2	X	metal_clip_pause_next	hold bit at a take
spare_g11_sdfxtp_1	D	metal_clip_pause_next	u_register_file.clip_pause
spare_g11_sdfxtp_1	CLK	clock_of:u_register_file.clip_all$_DFFE_PP0P_	u_register_file.clip_pause
spare_g11_sdfxtp_1	Q	metal_clip_pause	u_register_file.clip_pause
# Read data bit 5: the staged bit while a read of CONTROL is sampled, when every other word's bit 5
# term is low, and the old term otherwise. _00921_ is low on that read alone; net7327 is its buffered
# copy beside the group, which keeps the or2_2 that drives _00921_ within its slew limit.
spare_g11_mux2_1	S	net7327	read data bit 5
spare_g11_mux2_1	A0	metal_staged_clip_pause	read data bit 5
spare_g11_mux2_1	A1	_00956_	read data bit 5
spare_g11_mux2_1	X	metal_read_data_5	read data bit 5
u_register_file.apb_prdata\[5\]$_SDFF_PP0_	D	metal_read_data_5	read data bit 5
# Pixel class: no pixel counts while the active bit is set. The class register stands beside the
# register file, at the end of the 700 um wire from the class logic beside the output group. A mux
# there left the class path 0.10 ns short at ss, and a nor2 on the long wire's own net (net7930)
# rerouted that net with 3 ns of slew, so the class value at the register (net7009) is inverted in
# the group and the nor2_2 gives the class AND NOT the active bit.
spare_g11_inv_1	A	net7009	class kept while the pause is clear
spare_g11_inv_1	Y	metal_class_low	class kept while the pause is clear
spare_g11_nor2_2	A	metal_class_low	class kept while the pause is clear
spare_g11_nor2_2	B	metal_clip_pause	class kept while the pause is clear
spare_g11_nor2_2	Y	metal_clipped_next	class kept while the pause is clear
u_clip_counter.clipped$_DFF_PP0_	D	metal_clipped_next	class kept while the pause is clear
# REVISION minor bit 0 reads 1: the tie cell's load moves from LO to HI, and LO is left open
u_register_file.g_revision_minor\[0\].u_tie	LO	open	REVISION minor bit 0
u_register_file.g_revision_minor\[0\].u_tie	HI	_00900_	REVISION minor bit 0
