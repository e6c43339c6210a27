// Commit handshake proof

// The register file alone on two free clocks, with a raw pixel reset released through reset_sync and
// every sync_cell taking a change up to one clock late. An APB master writes and reads COMMIT, and the
// pixel side sees frame starts at will.
module commit_reset_top (
  input  logic apb_clk,
  input  logic pix_clk,
  input  logic pix_rst_raw_n,
  input  logic frame_taken,
  input  logic next_psel,
  input  logic next_penable,
  input  logic next_pwrite
);

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic        apb_pready;
  logic        pix_rst_n;
  logic        holding;

  // Drive the bus from a master on apb_clk, held to APB3
  always_ff @(posedge apb_clk) begin
    apb_psel <= next_psel;
    apb_penable <= next_penable;
    apb_pwrite <= next_pwrite;
  end

  assign holding = apb_psel && (!apb_penable || !apb_pready);

  always_comb begin
    assume (!next_penable || next_psel);
    assume (apb_psel || !next_penable);
    assume (!apb_psel || !apb_penable || !apb_pready || !next_penable);
    if (holding) begin
      assume (next_psel && next_penable && next_pwrite == apb_pwrite);
    end
  end

  // Hold the clocks to the interface's rates: pix_clk at 82.5 MHz against apb_pclk at 50 MHz or less
  // gives at least one pixel edge in each APB period. The APB side turns a flag at each edge, and the
  // pixel side must have copied it by the next.
  logic apb_turn = 1'b0;
  logic pix_copy = 1'b0;

  always_ff @(posedge apb_clk) begin
    assume (pix_copy == apb_turn);
    apb_turn <= !apb_turn;
  end

  always_ff @(posedge pix_clk) begin
    pix_copy <= apb_turn;
  end

  reset_sync u_reset_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_raw_n),
    .test_mode (1'b0),
    .rst_n_out (pix_rst_n)
  );

  register_file u_register_file (
    .apb_clk         (apb_clk),
    .apb_rst_n       (1'b1),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (12'h010),
    .apb_pwdata      (32'h0000_0001),
    .apb_prdata      (),
    .apb_pready      (apb_pready),
    .apb_pslverr     (),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .pix_clear_n     (pix_rst_n),
    .frame_taken     (frame_taken),
    .bayer_order     (),
    .mask_enable     (),
    .core0           (),
    .gain0           (),
    .core1           (),
    .gain1           (),
    .moire_threshold (),
    .moire_shift     (),
    .clear_status    (),
    .clip_all        (),
    .clip_pause      (),
    .frame_count     (16'd0),
    .line_error      (1'b0),
    .frame_error     (1'b0),
    .height_error    (1'b0),
    .clip_count      (20'd0),
    .clip_frame      (4'd0),
    .clip_partial    (1'b0),
    .scan_en         (1'b0)
  );

  logic take;
  logic commit_ack;
  logic commit_request_seen;
  logic pending;
  logic commit_write;
  logic pending_before;
  logic write_toggle;
  logic toggle_at_take;


  assign take = u_register_file.take;
  assign commit_ack = u_register_file.commit_ack;
  assign commit_request_seen = u_register_file.commit_request_seen;
  assign pending = u_register_file.pending;
  assign commit_write = u_register_file.commit_write;

  // Count the APB edges since the last pixel reset asserted, up to 3, and whether a take followed it
  logic [1:0] edges_since_reset;
  logic [1:0] edges_before;
  logic       taken_since_reset;
  logic       taken_before;

  always_ff @(posedge apb_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      edges_since_reset <= 2'd0;
    end else if (edges_since_reset != 2'd3) begin
      edges_since_reset <= edges_since_reset + 2'd1;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      taken_since_reset <= 1'b0;
    end else if (take) begin
      taken_since_reset <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    pending_before <= pending;
    edges_before <= edges_since_reset;
    taken_before <= taken_since_reset;
  end

  // Kept: pending clears at an APB edge more than 3 edges after a pixel reset only once a take followed it
  always_comb begin
    if (pending_before && !pending && edges_before == 2'd3) begin
      assert (taken_before);
    end
  end

  // Taken: pending clears only once a take has answered the last commit
  logic taken_toggle;

  always_ff @(posedge apb_clk) begin
    if (commit_write) begin
      write_toggle <= !write_toggle;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (take) begin
      toggle_at_take <= write_toggle;
    end
  end

  always_ff @(posedge apb_clk) begin
    taken_toggle <= toggle_at_take;
  end

  always_comb begin
    if (pending_before && !pending) begin
      assert (taken_toggle == write_toggle);
    end
  end

  // Held: the hold bank never changes while the pixel side still sees a request that it has not answered
  always_ff @(posedge apb_clk) begin
    if (commit_write) begin
      assert (!commit_request_seen || commit_ack);
    end
  end

endmodule
