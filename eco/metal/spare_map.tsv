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
# Output loads: the counter's taps come off the output registers' paths to the ports
eco_clip_clock_leaf1	A	clknet_2_2__f__00581__tap_3	counter clock leaf on a branch without output registers
eco_clip_clock_leaf5	A	clknet_2_2__f__00581__tap_3	counter clock leaf on a branch without output registers
eco_swap_output222_in	A	net222	out_red[2] port path back on its register
eco_clip_16025_	B	net17114	out_red[5] tap from its buffer beside the counter
load_slew18761	A	net4117	out_valid tap from the port path's inv_4 output
load_slew18759	A	spare_g15_lo	tap buffer taken off the output register
load_slew18758	A	net9498	out_frame_end tap from the port path's buf_4 output
load_slew18756	A	spare_g15_lo	tap buffer taken off the output register
eco_swap_output218	A	net218	port path without its first delay stage, which now drives the tap
eco_swap_output221	A	net221	port path without its first delay stage, which now drives the tap
eco_swap_output223	A	net223	port path without its first delay stage, which now drives the tap
eco_swap_output227	A	net227	port path without its first delay stage, which now drives the tap
eco_swap_output205	A	net205	port path without its first delay stage, which now drives the tap
eco_swap_output208	A	net208	port path without its first delay stage, which now drives the tap
eco_swap_output209	A	net209	port path without its first delay stage, which now drives the tap
eco_swap_output210	A	net210	port path without its first delay stage, which now drives the tap
eco_swap_output212	A	net212	port path without its first delay stage, which now drives the tap
eco_swap_output213	A	net213	port path without its first delay stage, which now drives the tap
eco_swap_output214	A	net214	port path without its first delay stage, which now drives the tap
eco_swap_output216	A	net216	port path without its first delay stage, which now drives the tap
eco_swap_output207	A	net207	port path without its first delay stage, which now drives the tap
eco_swap_output196	A	net196	port path without its first delay stage, which now drives the tap
hold15149	A	net191	port path without its first delay stage, which now drives the tap
hold15150	A	net192	port path without its first delay stage, which now drives the tap
output193	A	net193	port path without its first delay stage, which now drives the tap
hold15116	A	net194	port path without its first delay stage, which now drives the tap
output195	A	net195	port path without its first delay stage, which now drives the tap
output197	A	net197	port path without its first delay stage, which now drives the tap
hold15162	A	net198	port path without its first delay stage, which now drives the tap
output199	A	net199	port path without its first delay stage, which now drives the tap
hold15163	A	net200	port path without its first delay stage, which now drives the tap
hold15151	A	net201	port path without its first delay stage, which now drives the tap
output202	A	net202	port path without its first delay stage, which now drives the tap
hold15147	A	net211	port path without its first delay stage, which now drives the tap
hold15126	A	net220	port path without its first delay stage, which now drives the tap
eco_clip_16026_	A	eco_swap_output218_net	tap from the delay stage taken off the port path
eco_clip_16026_	B	eco_swap_output221_net	tap from the delay stage taken off the port path
eco_clip_16026_	D	eco_swap_output223_net	tap from the delay stage taken off the port path
eco_clip_16034_	A	eco_swap_output205_net	tap from the delay stage taken off the port path
eco_clip_16034_	B	eco_swap_output208_net	tap from the delay stage taken off the port path
eco_clip_16034_	C	eco_swap_output209_net	tap from the delay stage taken off the port path
eco_clip_16034_	D	eco_swap_output210_net	tap from the delay stage taken off the port path
eco_clip_16033_	A	net14357	tap from the delay stage taken off the port path
eco_clip_16033_	B	eco_swap_output212_net	tap from the delay stage taken off the port path
eco_clip_16033_	C	eco_swap_output213_net	tap from the delay stage taken off the port path
eco_clip_16033_	D	eco_swap_output214_net	tap from the delay stage taken off the port path
eco_clip_16032_	B	eco_swap_output216_net	tap from the delay stage taken off the port path
eco_clip_16032_	D	eco_swap_output207_net	tap from the delay stage taken off the port path
eco_clip_16030_	A	net14360	tap from the delay stage taken off the port path
eco_clip_16030_	B	net14356	tap from the delay stage taken off the port path
eco_clip_16030_	C	net14366	tap from the delay stage taken off the port path
eco_clip_16030_	D	eco_swap_output196_net	tap from the delay stage taken off the port path
eco_clip_16029_	A	net14358	tap from the delay stage taken off the port path
eco_clip_16029_	B	net14364	tap from the delay stage taken off the port path
eco_clip_16029_	C	net14368	tap from the delay stage taken off the port path
eco_clip_16029_	D	net14363	tap from the delay stage taken off the port path
eco_clip_16028_	A	net14359	tap from the delay stage taken off the port path
eco_clip_16028_	B	net14367	tap from the delay stage taken off the port path
eco_clip_16028_	C	net14361	tap from the delay stage taken off the port path
eco_clip_16028_	D	net14369	tap from the delay stage taken off the port path
eco_clip_16024_	D	net14377	tap from the delay stage taken off the port path
spare_g05_nand2_1	A	net224	bits without a delay stage, through spare gates
spare_g05_nand2_1	B	net228	bits without a delay stage, through spare gates
spare_g05_nand2_1	Y	metal_port_red_nand_a	bits without a delay stage, through spare gates
spare_g05_nand2_2	A	net229	bits without a delay stage, through spare gates
spare_g05_nand2_2	B	net219	bits without a delay stage, through spare gates
spare_g05_nand2_2	Y	metal_port_red_nand_b	bits without a delay stage, through spare gates
spare_g05_nor2_1	A	metal_port_red_nand_a	bits without a delay stage, through spare gates
spare_g05_nor2_1	B	metal_port_red_nand_b	bits without a delay stage, through spare gates
spare_g05_nor2_1	Y	metal_port_red_and4	bits without a delay stage, through spare gates
spare_g05_xor2_1	B	spare_g05_lo	bits without a delay stage, through spare gates
spare_g05_xor2_1	A	net226	bits without a delay stage, through spare gates
spare_g05_xor2_1	X	metal_port_red_xor	bits without a delay stage, through spare gates
spare_g05_mux2_1	A0	spare_g05_lo	bits without a delay stage, through spare gates
spare_g05_mux2_1	A1	net215	bits without a delay stage, through spare gates
spare_g05_mux2_1	S	net206	bits without a delay stage, through spare gates
spare_g05_mux2_1	X	metal_port_green_mux	bits without a delay stage, through spare gates
spare_g05_conb_1	HI	metal_port_g05_hi	constant one for the counter inputs that the spare gates free
eco_clip_16024_	A	metal_port_red_and4	counter inputs regrouped onto the spare gates
eco_clip_16024_	B	metal_port_red_xor	counter inputs regrouped onto the spare gates
eco_clip_16024_	C	metal_port_g05_hi	counter inputs regrouped onto the spare gates
eco_clip_16025_	A	metal_port_g05_hi	counter inputs regrouped onto the spare gates
eco_clip_16025_	C	metal_port_g05_hi	counter inputs regrouped onto the spare gates
eco_clip_16025_	D	eco_swap_output227_net	counter inputs regrouped onto the spare gates
eco_clip_16032_	A	metal_port_green_mux	counter inputs regrouped onto the spare gates
eco_clip_16032_	C	metal_port_g05_hi	counter inputs regrouped onto the spare gates
