# instance	pin	net	function
# Cut-short events in the frame control: an early frame end, a row count error, row 4092
spare_g22_nor2_1	A	_14502_	frame end on a taken pixel off the last column
spare_g22_nor2_1	B	_14513_	frame end on a taken pixel off the last column
spare_g22_nor2_1	Y	metal_early_end_pixel	frame end on a taken pixel off the last column
spare_g22_nand2_1	A	metal_early_end_pixel	early frame end with a frame open or accepted, inverted
spare_g22_nand2_1	B	_14510_	early frame end with a frame open or accepted, inverted
spare_g22_nand2_1	Y	metal_early_end_n	early frame end with a frame open or accepted, inverted
spare_g22_inv_1	A	metal_early_end_n	early frame end
spare_g22_inv_1	Y	metal_early_end	early frame end
spare_g22_nor2_2	A	metal_early_end	neither an early end nor row 4092
spare_g22_nor2_2	B	_14521_	neither an early end nor row 4092
spare_g22_nor2_2	Y	metal_cut_event_n	neither an early end nor row 4092
spare_g22_nand2_2	A	_14517_	row count at the flush start not a multiple of 4 or under 8, inverted
spare_g22_nand2_2	B	_13895_	row count at the flush start not a multiple of 4 or under 8, inverted
spare_g22_nand2_2	Y	metal_flush_height_n	row count at the flush start not a multiple of 4 or under 8, inverted
spare_g22_inv_2	A	metal_flush_height_n	row count error at the flush start
spare_g22_inv_2	Y	metal_flush_height	row count error at the flush start
spare_g22_mux2_1	S	metal_cut_event_n	any cut-short event
spare_g22_mux2_1	A0	metal_tie_g22_hi	any cut-short event
spare_g22_mux2_1	A1	metal_flush_height	any cut-short event
spare_g22_mux2_1	X	metal_cut_event	any cut-short event
spare_g22_conb_1	HI	metal_tie_g22_hi	constant one
# Cut-short flag of the open frame, loaded at each accepted frame start
spare_g10_xor2_1	A	net2228	accepted frame start, inverted
spare_g10_xor2_1	B	metal_tie_g10_hi	accepted frame start, inverted
spare_g10_xor2_1	X	metal_accept_n	accepted frame start, inverted
spare_g10_conb_1	HI	metal_tie_g10_hi	constant one
spare_g10_nand2_2	A	metal_frame_cut_short	flag kept unless a frame start is accepted, inverted
spare_g10_nand2_2	B	metal_accept_n	flag kept unless a frame start is accepted, inverted
spare_g10_nand2_2	Y	metal_cut_kept_n	flag kept unless a frame start is accepted, inverted
spare_g10_mux2_1	S	metal_cut_kept_n	next flag
spare_g10_mux2_1	A0	metal_tie_g10_hi	next flag
spare_g10_mux2_1	A1	metal_cut_event	next flag
spare_g10_mux2_1	X	metal_frame_cut_short_next	next flag
spare_g22_sdfxtp_1	D	metal_frame_cut_short_next	u_frame_control.frame_cut_short
spare_g22_sdfxtp_1	Q	metal_frame_cut_short	u_frame_control.frame_cut_short
spare_g22_sdfxtp_1	CLK	clock_of:u_frame_control.frame_ending$_DFFE_PP0P_	pixel clock
spare_g10_inv_2	A	metal_frame_cut_short	repeater towards the clip counter
spare_g10_inv_2	Y	metal_frame_cut_short_n	repeater towards the clip counter
spare_g11_inv_2	A	metal_frame_cut_short_n	repeater towards the clip counter
spare_g11_inv_2	Y	metal_frame_cut_short_far	repeater towards the clip counter
# Flag captured with the clip count as the last pixel leaves, cleared by clear_status and the pixel reset
spare_g16_inv_1	A	metal_frame_cut_short_far	flag of the frame, inverted
spare_g16_inv_1	Y	metal_frame_cut_short_far_n	flag of the frame, inverted
spare_g16_nand2_1	A	metal_clip_partial	captured flag held unless cleared, inverted
spare_g16_nand2_1	B	eco_clip_01256_	captured flag held unless cleared, inverted
spare_g16_nand2_1	Y	metal_partial_held_n	captured flag held unless cleared, inverted
spare_g16_mux2_1	S	eco_clip_01181_	capture at the last pixel
spare_g16_mux2_1	A0	metal_partial_held_n	capture at the last pixel
spare_g16_mux2_1	A1	metal_frame_cut_short_far_n	capture at the last pixel
spare_g16_mux2_1	X	metal_partial_next_n	capture at the last pixel
spare_g16_nor2_2	A	net17376	synchronized pixel reset, inverted
spare_g16_nor2_2	B	net17376	synchronized pixel reset, inverted
spare_g16_nor2_2	Y	metal_pixel_reset	synchronized pixel reset, inverted
spare_g16_nor2_1	A	metal_partial_next_n	clear in reset
spare_g16_nor2_1	B	metal_pixel_reset	clear in reset
spare_g16_nor2_1	Y	metal_clip_partial_next	clear in reset
spare_g16_sdfxtp_1	D	metal_clip_partial_next	u_clip_counter.clip_partial
spare_g16_sdfxtp_1	Q	metal_clip_partial	u_clip_counter.clip_partial
spare_g16_sdfxtp_1	CLK	clock_of:u_clip_counter.clip_frame[0]$_DFFE_PP0P_	pipeline clock
# Flag for the holding register, zero while the pixel reset is asserted
spare_g16_nand2_2	A	metal_clip_partial	flag outside reset, inverted
spare_g16_nand2_2	B	net17376	flag outside reset, inverted
spare_g16_nand2_2	Y	metal_partial_status_n	flag outside reset, inverted
spare_g16_inv_2	A	metal_partial_status_n	repeater towards the status holding register
spare_g16_inv_2	Y	metal_partial_status	repeater towards the status holding register
spare_g11_nand2_1	A	metal_partial_status	repeater towards the status holding register
spare_g11_nand2_1	B	metal_partial_status	repeater towards the status holding register
spare_g11_nand2_1	Y	metal_partial_status_n_mid	repeater towards the status holding register
spare_g11_nand2_2	A	metal_partial_status_n_mid	repeater towards the status holding register
spare_g11_nand2_2	B	metal_partial_status_n_mid	repeater towards the status holding register
spare_g11_nand2_2	Y	metal_partial_status_far	repeater towards the status holding register
# Holding register bit 43, its clock gated by the status load, as the other holding bits are loaded
spare_g03_inv_1	A	eco_clip_01040_	status load enable
spare_g03_inv_1	Y	metal_status_load	status load enable
spare_g10_sdlclkp_1	CLK	clock_of:u_register_file.status_hold[42]$_DFFE_PP_	clock of holding register bit 43
spare_g10_sdlclkp_1	GATE	metal_status_load	clock of holding register bit 43
spare_g10_sdlclkp_1	SCE	scan_enable_of:spare_g10_sdfxtp_1	clock of holding register bit 43
spare_g10_sdlclkp_1	GCLK	metal_status_hold_clock	clock of holding register bit 43
spare_g10_sdfxtp_1	D	metal_partial_status_far	u_register_file.status_hold[43]
spare_g10_sdfxtp_1	Q	metal_status_hold_43	u_register_file.status_hold[43]
spare_g10_sdfxtp_1	CLK	metal_status_hold_clock	u_register_file.status_hold[43]
# Copy of the flag in the APB domain, cleared until the status handshake is primed
spare_g07_nand2_2	A	u_register_file.status_primed	status handshake primed, inverted
spare_g07_nand2_2	B	u_register_file.status_primed	status handshake primed, inverted
spare_g07_nand2_2	Y	metal_status_primed_n	status handshake primed, inverted
spare_g03_xor2_1	A	metal_clip_partial_copy	copy, inverted
spare_g03_xor2_1	B	metal_tie_g03_hi	copy, inverted
spare_g03_xor2_1	X	metal_clip_partial_copy_n	copy, inverted
spare_g03_conb_1	HI	metal_tie_g03_hi	constant one
spare_g03_nor2_2	A	metal_clip_partial_copy_n	copy kept once primed
spare_g03_nor2_2	B	metal_status_primed_n	copy kept once primed
spare_g03_nor2_2	Y	metal_copy_kept	copy kept once primed
spare_g03_mux2_1	S	eco_clip_00966_	load on a primed status turn
spare_g03_mux2_1	A0	metal_copy_kept	load on a primed status turn
spare_g03_mux2_1	A1	metal_status_hold_43	load on a primed status turn
spare_g03_mux2_1	X	metal_clip_partial_copy_next	load on a primed status turn
spare_g03_sdfxtp_1	D	metal_clip_partial_copy_next	u_register_file.clip_partial_copy
spare_g03_sdfxtp_1	Q	metal_clip_partial_copy	u_register_file.clip_partial_copy
spare_g03_sdfxtp_1	CLK	clock_of:u_register_file.status_copy[42]$_DFFE_PP0P_	APB clock
# Read data bit 28 for a read of CLIP_COUNT
spare_g03_nand2_2	A	metal_clip_partial_copy	read of 0x018, inverted
spare_g03_nand2_2	B	eco_clip_select	read of 0x018, inverted
spare_g03_nand2_2	Y	metal_read_data_28_n	read of 0x018, inverted
spare_g21_nand2_2	A	metal_read_data_28_n	read data bit 28
spare_g21_nand2_2	B	metal_read_data_28_n	read data bit 28
spare_g21_nand2_2	Y	metal_read_data_28	read data bit 28
u_register_file.apb_prdata[28]$_DFF_P_	D	metal_read_data_28	read data bit 28
# Output loads: the counter's clock leaves and the taps of out_valid, out_frame_end, out_red[2] and out_red[5]
eco_clip_clock_leaf1	A	clknet_2_2__f__00581__tap_3	counter clock leaf on a branch without output registers
eco_clip_clock_leaf5	A	clknet_2_2__f__00581__tap_3	counter clock leaf on a branch without output registers
eco_swap_output222_in	A	net222	out_red[2] port path back on its register
eco_clip_16025_	B	net17114	out_red[5] tap from its buffer beside the counter
load_slew18761	A	net4117	out_valid tap from the port path's inv_4 output
load_slew18759	A	spare_g15_lo	tap buffer taken off the output register
load_slew18758	A	net9498	out_frame_end tap from the port path's buf_4 output
load_slew18756	A	spare_g15_lo	tap buffer taken off the output register
