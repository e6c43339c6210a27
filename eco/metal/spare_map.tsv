# instance	pin	net	function
# Cut-short events in the frame control: an early frame end, a row count at the flush start, row 4092
spare_g22_nand2_1	A	u_frame_control.port_valid	early frame end: port_valid with a frame open or accepted
spare_g22_nand2_1	B	_14510_	early frame end
spare_g22_nand2_1	Y	metal_early_end_n	early frame end
spare_g22_nor2_1	A	metal_early_end_n	early frame end: and a frame end off the last column
spare_g22_nor2_1	B	_14513_	early frame end
spare_g22_nor2_1	Y	metal_early_end	early frame end
spare_g22_nand2_2	A	_14517_	row count at the flush start not a multiple of 4 or under 8
spare_g22_nand2_2	B	_13895_	row count at the flush start
spare_g22_nand2_2	Y	metal_flush_height_n	row count at the flush start
spare_g22_nor2_2	A	metal_early_end	no early end and no row 4092
spare_g22_nor2_2	B	_14521_	no early end and no row 4092
spare_g22_nor2_2	Y	metal_cut_event_n	no early end and no row 4092
# Cut-short flag of the open frame, loaded at each accepted frame start
spare_g22_inv_1	A	net2228	accepted frame start, inverted
spare_g22_inv_1	Y	metal_accept_n	accepted frame start, inverted
spare_g10_nand2_1	A	metal_frame_cut_short	flag kept unless a frame start is accepted
spare_g10_nand2_1	B	metal_accept_n	flag kept
spare_g10_nand2_1	Y	metal_cut_kept_n	flag kept
spare_g10_nand2_2	A	metal_flush_height_n	flag kept or a row count error
spare_g10_nand2_2	B	metal_cut_kept_n	flag kept or a row count error
spare_g10_nand2_2	Y	metal_cut_kept	flag kept or a row count error
spare_g22_mux2_1	S	metal_cut_event_n	set on an early end or row 4092
spare_g22_mux2_1	A0	metal_tie_g22_hi	set on an early end or row 4092
spare_g22_mux2_1	A1	metal_cut_kept	set on an early end or row 4092
spare_g22_mux2_1	X	metal_frame_cut_short_next	next flag
spare_g22_conb_1	HI	metal_tie_g22_hi	constant one
spare_g22_sdfxtp_1	D	metal_frame_cut_short_next	u_frame_control.frame_cut_short
spare_g22_sdfxtp_1	Q	metal_frame_cut_short	u_frame_control.frame_cut_short
spare_g22_sdfxtp_1	CLK	clock_of:u_frame_control.frame_ending$_DFFE_PP0P_	pixel clock
spare_g22_inv_2	A	metal_frame_cut_short	repeater towards the clip counter
spare_g22_inv_2	Y	metal_frame_cut_short_n	repeater towards the clip counter
spare_g15_inv_2	A	metal_frame_cut_short_n	repeater towards the clip counter
spare_g15_inv_2	Y	metal_frame_cut_short_far	repeater towards the clip counter
# Flag captured with the clip count as the last pixel leaves, cleared by clear_status and the pixel reset
spare_g16_inv_1	A	metal_frame_cut_short_far	flag of the frame, inverted
spare_g16_inv_1	Y	metal_frame_cut_short_far_n	flag of the frame, inverted
spare_g16_nand2_1	A	metal_clip_partial	captured flag held unless cleared
spare_g16_nand2_1	B	eco_clip_01256_	captured flag held unless cleared
spare_g16_nand2_1	Y	metal_partial_held_n	captured flag held unless cleared
spare_g16_mux2_1	S	eco_clip_01181_	capture at the last pixel
spare_g16_mux2_1	A0	metal_partial_held_n	capture at the last pixel
spare_g16_mux2_1	A1	metal_frame_cut_short_far_n	capture at the last pixel
spare_g16_mux2_1	X	metal_partial_next_n	capture at the last pixel
spare_g16_inv_2	A	net17376	synchronized pixel reset, inverted
spare_g16_inv_2	Y	metal_pixel_reset	synchronized pixel reset, inverted
spare_g16_nor2_1	A	metal_partial_next_n	clear in reset
spare_g16_nor2_1	B	metal_pixel_reset	clear in reset
spare_g16_nor2_1	Y	metal_clip_partial_next	u_clip_counter.clip_partial
spare_g16_sdfxtp_1	D	metal_clip_partial_next	u_clip_counter.clip_partial
spare_g16_sdfxtp_1	Q	metal_clip_partial	u_clip_counter.clip_partial
spare_g16_sdfxtp_1	CLK	clock_of:u_clip_counter.clip_frame[0]$_DFFE_PP0P_	pipeline clock
spare_g16_nand2_2	A	metal_clip_partial	repeater towards the status holding register
spare_g16_nand2_2	B	metal_clip_partial	repeater towards the status holding register
spare_g16_nand2_2	Y	metal_clip_partial_n	repeater towards the status holding register
spare_g11_inv_2	A	metal_clip_partial_n	repeater towards the status holding register
spare_g11_inv_2	Y	metal_clip_partial_far	repeater towards the status holding register
# Holding register bit 43, loaded with the other status bits
spare_g03_mux2_1	S	eco_clip_01041_	load on a status request
spare_g03_mux2_1	A0	metal_status_hold_43	load on a status request
spare_g03_mux2_1	A1	metal_clip_partial_far	load on a status request
spare_g03_mux2_1	X	metal_status_hold_43_next	u_register_file.status_hold[43]
spare_g03_sdfxtp_1	D	metal_status_hold_43_next	u_register_file.status_hold[43]
spare_g03_sdfxtp_1	Q	metal_status_hold_43	u_register_file.status_hold[43]
spare_g03_sdfxtp_1	CLK	clock_of:u_register_file.status_hold[42]$_DFFE_PP_	pixel clock
spare_g03_inv_2	A	metal_status_hold_43	repeater towards the status copy
spare_g03_inv_2	Y	metal_status_hold_43_n	repeater towards the status copy
# Copy of the flag in the APB domain, cleared until the status handshake is primed
spare_g07_inv_1	A	metal_status_hold_43_n	holding register bit at the copy
spare_g07_inv_1	Y	metal_status_hold_43_far	holding register bit at the copy
spare_g07_nand2_1	A	metal_clip_partial_copy	copy kept once primed
spare_g07_nand2_1	B	u_register_file.status_primed	copy kept once primed
spare_g07_nand2_1	Y	metal_copy_kept_n	copy kept once primed
spare_g07_inv_2	A	metal_copy_kept_n	copy kept once primed
spare_g07_inv_2	Y	metal_copy_kept	copy kept once primed
spare_g07_mux2_1	S	eco_clip_00966_	load on a primed status turn
spare_g07_mux2_1	A0	metal_copy_kept	load on a primed status turn
spare_g07_mux2_1	A1	metal_status_hold_43_far	load on a primed status turn
spare_g07_mux2_1	X	metal_clip_partial_copy_next	u_register_file.clip_partial_copy
spare_g07_sdfxtp_1	D	metal_clip_partial_copy_next	u_register_file.clip_partial_copy
spare_g07_sdfxtp_1	Q	metal_clip_partial_copy	u_register_file.clip_partial_copy
spare_g07_sdfxtp_1	CLK	clock_of:u_register_file.status_copy[42]$_DFFE_PP0P_	APB clock
# Read data bit 28 for a read of CLIP_COUNT
spare_g07_nand2_2	A	metal_clip_partial_copy	read of 0x018
spare_g07_nand2_2	B	net17383	read of 0x018
spare_g07_nand2_2	Y	metal_read_data_28_n	read of 0x018
spare_g07_nor2_2	A	metal_read_data_28_n	read data bit 28
spare_g07_nor2_2	B	metal_read_data_28_n	read data bit 28
spare_g07_nor2_2	Y	metal_read_data_28	read data bit 28
u_register_file.apb_prdata[28]$_DFF_P_	D	metal_read_data_28	read data bit 28
