# instance	pin	net	function
# Staged bit: write data bit 4 at a CONTROL write, zero at the restore, on the CONTROL gate's clock
spare_g14_sdfxtp_1	D	_01068_	u_register_file.staged_clip_all
spare_g14_sdfxtp_1	Q	metal_staged_clip_all	u_register_file.staged_clip_all
spare_g14_sdfxtp_1	CLK	clock_of:u_register_file.staged_clear_status$_DFF_P_	CONTROL gate clock
# Read data bit 4: the staged bit on a read of CONTROL, joined to the other words' bit 4 ahead of the
# buffer that drives the read data register. The read data register's own nets are left alone, since
# the cells round it leave no room for new wires.
spare_g14_mux2_2	S	metal_staged_clip_all	CONTROL decoded with the staged bit set
spare_g14_mux2_2	A0	spare_g14_lo	CONTROL decoded with the staged bit set
spare_g14_mux2_2	A1	_00932_	CONTROL decoded with the staged bit set
spare_g14_mux2_2	X	metal_control_clip_all	CONTROL decoded with the staged bit set
spare_g13_mux2_1	S	metal_control_clip_all	CONTROL read with the staged bit set
spare_g13_mux2_1	A0	spare_g13_lo	CONTROL read with the staged bit set
spare_g13_mux2_1	A1	_00936_	CONTROL read with the staged bit set
spare_g13_mux2_1	X	metal_control_read	CONTROL read with the staged bit set
spare_g12_mux2_1	S	metal_control_read	read data bit 4
spare_g12_mux2_1	A0	_00959_	read data bit 4
spare_g12_mux2_1	A1	metal_control_read	read data bit 4
spare_g12_mux2_1	X	metal_read_data_4	read data bit 4
rebuffer2796	A	metal_read_data_4	read data bit 4 into the buffer of the read data register's input
# Hold bit: the staged bit at an accepted commit, itself otherwise, beside the other hold bits in the
# register file's east column, with their copy of the commit
spare_g18_mux2_2	S	net2558	load at a commit
spare_g18_mux2_2	A0	metal_hold_clip_all	load at a commit
spare_g18_mux2_2	A1	metal_staged_clip_all	load at a commit
spare_g18_mux2_2	X	metal_hold_clip_all_next	load at a commit
spare_g18_sdfxtp_2	D	metal_hold_clip_all_next	u_register_file.hold_clip_all
spare_g18_sdfxtp_2	Q	metal_hold_clip_all	u_register_file.hold_clip_all
spare_g18_sdfxtp_2	CLK	clock_of:u_register_file.hold_gain1[1]$_DFFE_PP_	APB clock
# Active bit: the hold bit at a take, zero when the active bank's gate opens without one. The select
# is the take's inverted copy beside the active bank's column.
spare_g18_mux2_1	S	net4431	hold bit at a take
spare_g18_mux2_1	A0	metal_hold_clip_all	hold bit at a take
spare_g18_mux2_1	A1	spare_g18_lo	hold bit at a take
spare_g18_mux2_1	X	metal_clip_all_next	hold bit at a take
spare_g18_sdfxtp_1	D	metal_clip_all_next	u_register_file.clip_all
spare_g18_sdfxtp_1	Q	metal_clip_all	u_register_file.clip_all
spare_g18_sdfxtp_1	CLK	clock_of:u_register_file.bayer_order[1]$_DFFE_PP0P_	active bank gate clock
# Repeaters towards the clip counter's class logic
spare_g18_buf_8	A	metal_clip_all	repeater towards the output group
spare_g18_buf_8	X	metal_clip_all_mid	repeater towards the output group
spare_g06_buf_8	A	metal_clip_all_mid	repeater towards the output group
spare_g06_buf_8	X	metal_clip_all_far	repeater towards the output group
# Pixel class: any colour at 4095, or with clip_all all three, ahead of the long wire's inv_8
spare_g19_nor2_1	A	_01160_	red and blue at 4095
spare_g19_nor2_1	B	_01220_	red and blue at 4095
spare_g19_nor2_1	Y	metal_red_blue_full	red and blue at 4095
spare_g19_nand2_1	A	metal_red_blue_full	not white
spare_g19_nand2_1	B	_14931_	not white
spare_g19_nand2_1	Y	metal_not_white	not white
spare_g19_nand2_2	A	metal_clip_all_far	class kept: clip_all low or white
spare_g19_nand2_2	B	metal_not_white	class kept: clip_all low or white
spare_g19_nand2_2	Y	metal_class_kept	class kept: clip_all low or white
spare_g19_o21ai_2	A1	_14932_	clipped pixel, inverted
spare_g19_o21ai_2	A2	_14932_	clipped pixel, inverted
spare_g19_o21ai_2	B1	metal_class_kept	clipped pixel, inverted
spare_g19_o21ai_2	Y	metal_clipped_next_n	clipped pixel, inverted
rebuffer3727	A	metal_clipped_next_n	clipped pixel into the wire to the class register
