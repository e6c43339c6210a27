// Register file

module register_file (
  // APB domain
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Pixel domain
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_clear_n,
  input  logic        frame_taken,
  output logic [1:0]  bayer_order,
  output logic        mask_enable,
  output logic [7:0]  core0,
  output logic [7:0]  gain0,
  output logic [7:0]  core1,
  output logic [7:0]  gain1,
  output logic [11:0] moire_threshold,
  output logic [2:0]  moire_shift,
  output logic        clear_status,
  output logic        clip_all,
  output logic        clip_pause,
  input  logic [15:0] frame_count,
  input  logic        line_error,
  input  logic        frame_error,
  input  logic        height_error,
  input  logic [19:0] clip_count,
  input  logic [3:0]  clip_frame,
  input  logic        clip_partial,

  // Test
  input  logic        scan_en
);

  // Word addresses
  localparam logic [9:0] CONTROL_WORD = 10'd0;
  localparam logic [9:0] FINE_BAND_WORD = 10'd1;
  localparam logic [9:0] COARSE_BAND_WORD = 10'd2;
  localparam logic [9:0] MOIRE_WORD = 10'd3;
  localparam logic [9:0] COMMIT_WORD = 10'd4;
  localparam logic [9:0] STATUS_WORD = 10'd5;
  localparam logic [9:0] CLIP_WORD = 10'd6;
  localparam logic [9:0] REVISION_WORD = 10'd7;

  // Revision
  localparam logic [7:0] REVISION_MAJOR = 8'd5;
  localparam logic [7:0] REVISION_MINOR = 8'd0;

  // Reset values
  localparam logic [1:0]  BAYER_ORDER_RESET = 2'd0;
  localparam logic        MASK_ENABLE_RESET = 1'b1;
  localparam logic        CLEAR_STATUS_RESET = 1'b0;
  localparam logic        CLIP_ALL_RESET = 1'b0;
  localparam logic        CLIP_PAUSE_RESET = 1'b0;
  localparam logic [7:0]  CORE0_RESET = 8'd2;
  localparam logic [7:0]  GAIN0_RESET = 8'd24;
  localparam logic [7:0]  CORE1_RESET = 8'd2;
  localparam logic [7:0]  GAIN1_RESET = 8'd20;
  localparam logic [11:0] MOIRE_THRESHOLD_RESET = 12'd256;
  localparam logic [2:0]  MOIRE_SHIFT_RESET = 3'd4;

  // APB domain state
  logic [9:0]  word;
  logic        sample_access;
  logic        write_access;
  logic        access_error;
  logic [31:0] read_word;
  logic [2:0]  settle;
  logic        settled;
  logic        restore;
  logic        restored;
  logic        pending;
  logic        commit_write;
  logic        commit_request;
  logic        commit_ack_late;
  logic        commit_ack_seen;
  logic        pixel_reset_seen;
  logic [1:0]  pixel_reset_late;
  logic        pixel_reset_held;
  logic        status_turn;
  logic        status_request;
  logic        status_primed;
  logic        status_ack_seen;
  logic [42:0] status_copy;
  logic        clip_partial_copy;
  logic [7:0]  revision_minor;
  logic [7:0]  minor_high;
  logic [7:0]  minor_low;

  // Staged bank
  logic        control_load;
  logic        fine_band_load;
  logic        coarse_band_load;
  logic        moire_load;
  logic        control_clk;
  logic        fine_band_clk;
  logic        coarse_band_clk;
  logic        moire_clk;
  logic [1:0]  staged_bayer_order;
  logic        staged_mask_enable;
  logic        staged_clear_status;
  logic        staged_clip_all;
  logic        staged_clip_pause;
  logic [7:0]  staged_core0;
  logic [7:0]  staged_gain0;
  logic [7:0]  staged_core1;
  logic [7:0]  staged_gain1;
  logic [11:0] staged_moire_threshold;
  logic [2:0]  staged_moire_shift;

  // Hold bank
  logic [1:0]  hold_bayer_order;
  logic        hold_mask_enable;
  logic        hold_clear_status;
  logic        hold_clip_all;
  logic        hold_clip_pause;
  logic [7:0]  hold_core0;
  logic [7:0]  hold_gain0;
  logic [7:0]  hold_core1;
  logic [7:0]  hold_gain1;
  logic [11:0] hold_moire_threshold;
  logic [2:0]  hold_moire_shift;

  // Pixel domain state
  logic        active_reset_clock;
  logic        commit_request_seen;
  logic        commit_ack;
  logic        take;
  logic        pixel_reset_mark;
  logic        pixel_reset_echo;
  logic        active_load;
  logic        active_clk;
  logic        status_request_seen;
  logic        status_ack;
  logic [43:0] status_hold;

  // Decode the access
  assign word = apb_paddr[11:2];
  assign sample_access = apb_psel && !(apb_penable && apb_pready);
  assign write_access = apb_psel && apb_penable && apb_pready && apb_pwrite;
  assign pending = commit_request || commit_ack_seen || commit_ack_late;
  assign pixel_reset_held = pixel_reset_seen || (|pixel_reset_late);

  always_comb begin
    case (word)
      CONTROL_WORD,
      FINE_BAND_WORD,
      COARSE_BAND_WORD,
      MOIRE_WORD: access_error = 1'b0;
      COMMIT_WORD: access_error = apb_pwrite && apb_pwdata[0] && pending;
      STATUS_WORD,
      CLIP_WORD,
      REVISION_WORD: access_error = apb_pwrite;
      default: access_error = 1'b1;
    endcase
  end

  always_comb begin
    read_word = '0;
    case (word)
      CONTROL_WORD: read_word[5:0] = {staged_clip_pause, staged_clip_all, staged_clear_status, staged_mask_enable,
                                      staged_bayer_order};
      FINE_BAND_WORD: read_word[15:0] = {staged_gain0, staged_core0};
      COARSE_BAND_WORD: read_word[15:0] = {staged_gain1, staged_core1};
      MOIRE_WORD: read_word[14:0] = {staged_moire_shift, staged_moire_threshold};
      COMMIT_WORD: read_word[0] = pending;
      STATUS_WORD: read_word[18:0] = status_copy[18:0];
      CLIP_WORD: begin
        read_word[19:0] = status_copy[38:19];
        read_word[27:24] = status_copy[42:39];
        read_word[28] = clip_partial_copy;
      end
      REVISION_WORD: read_word[15:0] = {REVISION_MAJOR, revision_minor};
      default: read_word = '0;
    endcase
  end

  // Take each minor revision bit from a tie cell of its own
  // A metal fix that sets a bit moves its read data input from the cell's LO
  // output to its HI output, so the base layers keep both values at hand.
  for (genvar index = 0; index < 8; index++) begin : g_revision_minor
    (* keep *) sky130_fd_sc_hd__conb_1 u_tie (
      .HI (minor_high[index]),
      .LO (minor_low[index])
    );

    assign revision_minor[index] = REVISION_MINOR[index] ? minor_high[index] : minor_low[index];
  end

  // Capture the response in the setup phase and every wait state
  always_ff @(posedge apb_clk) begin
    apb_prdata <= (sample_access && !apb_pwrite) ? read_word : '0;
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pslverr <= 1'b0;
    end else begin
      apb_pslverr <= sample_access && access_error;
    end
  end

  // Restore after reset
  // The acknowledge synchronizers show their reset value until they have
  // sampled twice, so the handshakes are read only from the fourth clock after
  // the reset ends. By then the pixel domain has answered every request edge
  // the reset made.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle <= '0;
      restored <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      if (restore) begin
        restored <= 1'b1;
      end
      apb_pready <= restored;
    end
  end

  assign settled = settle[2];
  assign restore = settled && !pending && !restored;

  // Gate the staged registers
  assign control_load = restore || (write_access && word == CONTROL_WORD);
  assign fine_band_load = restore || (write_access && word == FINE_BAND_WORD);
  assign coarse_band_load = restore || (write_access && word == COARSE_BAND_WORD);
  assign moire_load = restore || (write_access && word == MOIRE_WORD);

  clock_gate u_control_gate (
    .clk         (apb_clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_fine_band_gate (
    .clk         (apb_clk),
    .enable      (fine_band_load),
    .test_enable (scan_en),
    .gated_clk   (fine_band_clk)
  );

  clock_gate u_coarse_band_gate (
    .clk         (apb_clk),
    .enable      (coarse_band_load),
    .test_enable (scan_en),
    .gated_clk   (coarse_band_clk)
  );

  clock_gate u_moire_gate (
    .clk         (apb_clk),
    .enable      (moire_load),
    .test_enable (scan_en),
    .gated_clk   (moire_clk)
  );

  // Load reset values at the restore, write data otherwise
  always_ff @(posedge control_clk) begin
    if (restored) begin
      staged_bayer_order <= apb_pwdata[1:0];
      staged_mask_enable <= apb_pwdata[2];
      staged_clear_status <= apb_pwdata[3];
      staged_clip_all <= apb_pwdata[4];
      staged_clip_pause <= apb_pwdata[5];
    end else begin
      staged_bayer_order <= BAYER_ORDER_RESET;
      staged_mask_enable <= MASK_ENABLE_RESET;
      staged_clear_status <= CLEAR_STATUS_RESET;
      staged_clip_all <= CLIP_ALL_RESET;
      staged_clip_pause <= CLIP_PAUSE_RESET;
    end
  end

  always_ff @(posedge fine_band_clk) begin
    if (restored) begin
      staged_core0 <= apb_pwdata[7:0];
      staged_gain0 <= apb_pwdata[15:8];
    end else begin
      staged_core0 <= CORE0_RESET;
      staged_gain0 <= GAIN0_RESET;
    end
  end

  always_ff @(posedge coarse_band_clk) begin
    if (restored) begin
      staged_core1 <= apb_pwdata[7:0];
      staged_gain1 <= apb_pwdata[15:8];
    end else begin
      staged_core1 <= CORE1_RESET;
      staged_gain1 <= GAIN1_RESET;
    end
  end

  always_ff @(posedge moire_clk) begin
    if (restored) begin
      staged_moire_threshold <= apb_pwdata[11:0];
      staged_moire_shift <= apb_pwdata[14:12];
    end else begin
      staged_moire_threshold <= MOIRE_THRESHOLD_RESET;
      staged_moire_shift <= MOIRE_SHIFT_RESET;
    end
  end

  // Accept a commit only when its response carries no error
  assign commit_write = write_access && word == COMMIT_WORD && apb_pwdata[0] && !apb_pslverr;

  // Copy the staged bank into the hold bank
  // No reset, so that neither domain's reset can change it while the pixel
  // domain may be sampling it.
  always_ff @(posedge apb_clk) begin
    if (commit_write) begin
      hold_bayer_order <= staged_bayer_order;
      hold_mask_enable <= staged_mask_enable;
      hold_clear_status <= staged_clear_status;
      hold_clip_all <= staged_clip_all;
      hold_clip_pause <= staged_clip_pause;
      hold_core0 <= staged_core0;
      hold_gain0 <= staged_gain0;
      hold_core1 <= staged_core1;
      hold_gain1 <= staged_gain1;
      hold_moire_threshold <= staged_moire_threshold;
      hold_moire_shift <= staged_moire_shift;
    end
  end

  // Raise the commit request, drop it at the acknowledge
  // A pixel reset clears the active bank, so a commit that is still pending
  // when the APB domain sees the reset raises its request again, and keeps
  // it up while the reset is seen and for two clocks after. The reset's mark
  // and the fall of the acknowledge cross apart, and a reset during the last
  // one's echo finds the mark seen and about to fall, so the two clocks
  // outlast an acknowledge from before the reset. Pending lasts one clock
  // beyond the acknowledge, so that the pixel domain no longer sees an old
  // request when the next commit rewrites the hold bank.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      commit_request <= 1'b0;
      commit_ack_late <= 1'b0;
      pixel_reset_late <= '0;
    end else begin
      commit_ack_late <= commit_ack_seen;
      pixel_reset_late <= {pixel_reset_late[0], pixel_reset_seen};
      if (commit_write) begin
        commit_request <= 1'b1;
      end else if (pixel_reset_held && pending && restored) begin
        commit_request <= 1'b1;
      end else if (commit_ack_seen) begin
        commit_request <= 1'b0;
      end
    end
  end

  sync_cell u_commit_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (commit_ack),
    .data_out (commit_ack_seen)
  );

  // Take the hold bank at a frame start
  sync_cell u_commit_request_sync (
    .clk      (pix_clk),
    .rst_n    (pix_rst_n),
    .data_in  (commit_request),
    .data_out (commit_request_seen)
  );

  assign take = frame_taken && commit_request_seen && !commit_ack;

  // Mark each pixel reset for the APB domain
  // The mark holds from the reset's assertion until the APB domain's echo
  // returns, so a reset shorter than an APB clock is seen too. An echo of
  // the last reset can clear it early, while that reset's mark is still
  // seen, and the request's hold after the mark covers the new reset.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pixel_reset_mark <= 1'b1;
    end else if (pixel_reset_echo) begin
      pixel_reset_mark <= 1'b0;
    end
  end

  sync_cell u_reset_mark_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (pixel_reset_mark),
    .data_out (pixel_reset_seen)
  );

  sync_cell u_reset_echo_sync (
    .clk      (pix_clk),
    .rst_n    (pix_rst_n),
    .data_in  (pixel_reset_seen),
    .data_out (pixel_reset_echo)
  );

  // Clock the active bank once in reset as well
  // A two-state simulator that starts in reset sees no reset edge, and a
  // stopped clock would then leave the bank at its initial value. The flop
  // keeps the reset off the gate's enable path.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      active_reset_clock <= 1'b1;
    end else begin
      active_reset_clock <= 1'b0;
    end
  end

  assign active_load = take || active_reset_clock;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      commit_ack <= 1'b0;
      clear_status <= 1'b0;
    end else begin
      clear_status <= take && hold_clear_status;
      if (take) begin
        commit_ack <= 1'b1;
      end else if (!commit_request_seen) begin
        commit_ack <= 1'b0;
      end
    end
  end

  clock_gate u_active_gate (
    .clk         (pix_clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      bayer_order <= BAYER_ORDER_RESET;
      mask_enable <= MASK_ENABLE_RESET;
      core0 <= CORE0_RESET;
      gain0 <= GAIN0_RESET;
      core1 <= CORE1_RESET;
      gain1 <= GAIN1_RESET;
      moire_threshold <= MOIRE_THRESHOLD_RESET;
      moire_shift <= MOIRE_SHIFT_RESET;
      clip_all <= CLIP_ALL_RESET;
      clip_pause <= CLIP_PAUSE_RESET;
    end else if (take) begin
      bayer_order <= hold_bayer_order;
      mask_enable <= hold_mask_enable;
      core0 <= hold_core0;
      gain0 <= hold_gain0;
      core1 <= hold_core1;
      gain1 <= hold_gain1;
      moire_threshold <= hold_moire_threshold;
      moire_shift <= hold_moire_shift;
      clip_all <= hold_clip_all;
      clip_pause <= hold_clip_pause;
    end
  end

  // Request a status copy whenever the last one has been answered
  // The copy holds STATUS and CLIP_COUNT, so a read of either is one whole
  // snapshot of the pixel domain.
  // The request toggles, and every edge is answered. The first answer after
  // a reset is not copied, because the holding register may never have been
  // loaded since power-up.
  assign status_turn = settled && (status_ack_seen == status_request);

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_request <= 1'b0;
      status_primed <= 1'b0;
    end else if (status_turn) begin
      status_request <= !status_request;
      status_primed <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_copy <= '0;
    end else if (status_turn && status_primed) begin
      status_copy <= status_hold[42:0];
    end
  end

  // Copy the cut-short flag
  // The flag has no reset pin. It reads zero until the first copy after an
  // APB reset, because it is cleared on every clock until the handshake is
  // primed, and no access completes before that.
  always_ff @(posedge apb_clk) begin
    if (!status_primed) begin
      clip_partial_copy <= 1'b0;
    end else if (status_turn) begin
      clip_partial_copy <= status_hold[43];
    end
  end

  sync_cell u_status_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (status_ack),
    .data_out (status_ack_seen)
  );

  // Answer each status request edge with a fresh copy
  // The pixel side of this handshake has no reset. A pixel reset that cleared
  // the acknowledge would make it answer an edge twice, and the second load
  // could land while the APB domain copies the first.
  sync_cell u_status_request_sync (
    .clk      (pix_clk),
    .rst_n    (1'b1),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  // Copy zero while pix_clear_n is low. The status fields clear on the
  // clock after it falls, and on the clock before that their inputs were
  // already in reset, so they may hold a mixed value that must not be copied.
  always_ff @(posedge pix_clk) begin
    status_ack <= status_request_seen;
    if (status_request_seen != status_ack) begin
      if (pix_clear_n) begin
        status_hold <= {clip_partial, clip_frame, clip_count, height_error, frame_error, line_error, frame_count};
      end else begin
        status_hold <= '0;
      end
    end
  end

endmodule
