// APB response sampling proof

// Surviving mutant: the register file samples the access once more in the clock that completes it,
// so apb_prdata and apb_pslverr differ in the clock after the access. The harness holds both register
// files to the APB3 rules and compares them wherever the interface gives the outputs a meaning: the
// completing clock of an access, apb_pready always, and every output to the pixel domain. The mutant
// is written from rtl/register_file.sv by the proof script.
module register_file_sampling_top (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_clear_n,
  input  logic        next_psel,
  input  logic        next_penable,
  input  logic        next_pwrite,
  input  logic [11:0] next_paddr,
  input  logic [31:0] next_pwdata,
  input  logic        frame_taken,
  input  logic [15:0] frame_count,
  input  logic        line_error,
  input  logic        frame_error,
  input  logic        height_error,
  input  logic [19:0] clip_count,
  input  logic [3:0]  clip_frame,
  input  logic        clip_partial
);

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] design_prdata;
  logic [31:0] mutant_prdata;
  logic        design_pready;
  logic        mutant_pready;
  logic        design_pslverr;
  logic        mutant_pslverr;
  logic [50:0] design_pixel_side;
  logic [50:0] mutant_pixel_side;
  logic        holding;

  // Drive the bus from a master on apb_clk, so that it changes only at the clock's rising edge
  always_ff @(posedge apb_clk) begin
    apb_psel <= next_psel;
    apb_penable <= next_penable;
    apb_pwrite <= next_pwrite;
    apb_paddr <= next_paddr;
    apb_pwdata <= next_pwdata;
  end

  // Keep the master to APB3: a setup phase, then access phases of the same transfer until pready
  assign holding = apb_psel && (!apb_penable || !design_pready);

  always_comb begin
    assume (!next_penable || next_psel);
    assume (apb_psel || !next_penable);
    assume (!apb_psel || !apb_penable || !design_pready || !next_penable);
    if (holding) begin
      assume (next_psel && next_penable && next_pwrite == apb_pwrite && next_paddr == apb_paddr
              && next_pwdata == apb_pwdata);
    end
  end

  register_file u_design (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (design_prdata),
    .apb_pready      (design_pready),
    .apb_pslverr     (design_pslverr),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .pix_clear_n     (pix_clear_n),
    .frame_taken     (frame_taken),
    .bayer_order     (design_pixel_side[1:0]),
    .mask_enable     (design_pixel_side[2]),
    .core0           (design_pixel_side[10:3]),
    .gain0           (design_pixel_side[18:11]),
    .core1           (design_pixel_side[26:19]),
    .gain1           (design_pixel_side[34:27]),
    .moire_threshold (design_pixel_side[46:35]),
    .moire_shift     (design_pixel_side[49:47]),
    .clear_status    (design_pixel_side[50]),
    .frame_count     (frame_count),
    .line_error      (line_error),
    .frame_error     (frame_error),
    .height_error    (height_error),
    .clip_count      (clip_count),
    .clip_frame      (clip_frame),
    .clip_partial    (clip_partial),
    .scan_en         (1'b0)
  );

  register_file_mutant u_mutant (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (mutant_prdata),
    .apb_pready      (mutant_pready),
    .apb_pslverr     (mutant_pslverr),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .pix_clear_n     (pix_clear_n),
    .frame_taken     (frame_taken),
    .bayer_order     (mutant_pixel_side[1:0]),
    .mask_enable     (mutant_pixel_side[2]),
    .core0           (mutant_pixel_side[10:3]),
    .gain0           (mutant_pixel_side[18:11]),
    .core1           (mutant_pixel_side[26:19]),
    .gain1           (mutant_pixel_side[34:27]),
    .moire_threshold (mutant_pixel_side[46:35]),
    .moire_shift     (mutant_pixel_side[49:47]),
    .clear_status    (mutant_pixel_side[50]),
    .frame_count     (frame_count),
    .line_error      (line_error),
    .frame_error     (frame_error),
    .height_error    (height_error),
    .clip_count      (clip_count),
    .clip_frame      (clip_frame),
    .clip_partial    (clip_partial),
    .scan_en         (1'b0)
  );

  // Compare the outputs where they count. With COMPARE_EVERY_CLOCK the response is compared in
  // every clock, which must fail, so the proof script shows that the mutant is seen at all.
  always_comb begin
    assert (design_pready == mutant_pready);
    assert (design_pixel_side == mutant_pixel_side);
`ifdef COMPARE_EVERY_CLOCK
    assert (design_prdata == mutant_prdata);
    assert (design_pslverr == mutant_pslverr);
`else
    if (apb_psel && apb_penable && design_pready) begin
      assert (design_prdata == mutant_prdata);
      assert (design_pslverr == mutant_pslverr);
    end
`endif
  end

endmodule
