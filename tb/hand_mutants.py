#!/usr/bin/env python3
# Hand mutants of the clip modes, REVISION, the flags in a pixel reset and the commit handshake

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "design.json"
TOOLS = ROOT / "tools/tools.mk"
MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_2.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
          "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
CHECK_NAME = re.compile(r"\b((?:clip_all|clip_pause|revision|flags|handshake) [a-z_]+/[a-z_]+)")

# Checks that test the new logic, each of which some mutant must fail
NEW_CHECKS = {
    "clip_all readback/reset_value": "CONTROL reads 0x04 after both resets",
    "clip_all readback/after_write": "CONTROL right after each of ten writes",
    "clip_all readback/address_bits": "a CONTROL write at 0x002",
    "clip_all other_registers/control_kept": "writes to other addresses leave CONTROL[4]",
    "clip_all other_registers/others_kept": "CONTROL writes leave FINE_BAND, COARSE_BAND and MOIRE",
    "clip_all readback_pending/at_once": "CONTROL right after writes while a commit is pending",
    "clip_all readback_taken/at_once": "CONTROL right after writes while the other value is active",
    "clip_all readback_pending/after_take": "CONTROL after the frame start that takes the commit",
    "clip_all pending_commit/count": "the frame takes the committed clip_all 1, not the later write of 0",
    "clip_all commit_mid_frame/count": "frames around commits in mid-frame, each under its own setting",
    "clip_all clear_status/count": "the frame that takes clip_all 1 with clear_status",
    "clip_all clear_status/capture": "that frame's capture, with clip_frame 0",
    "clip_all apb_reset/staged_before": "CONTROL reads 0x1C before the APB reset",
    "clip_all apb_reset/staged": "CONTROL reads 0x04 after the APB reset, the stretched access included",
    "clip_all apb_reset/count": "the frame across the APB reset keeps clip_all 1",
    "clip_all pixel_reset/staged": "CONTROL keeps clip_all 1 across a pixel reset",
    "clip_all pixel_reset/count": "the frame after a pixel reset counts with clip_all 0",
    "clip_all pixel_reset_pending/staged": "CONTROL keeps clip_all 1 across a pixel reset with a commit pending",
    "clip_all pixel_reset_pending/count": "a commit pending across a pixel reset carries clip_all 1",
    "clip_all both_resets/staged": "CONTROL reads 0x04 after both resets with clip_all 1",
    "clip_all both_resets/count": "the frame after both resets counts with clip_all 0",
    "clip_all commit_sweep/whole": "a commit close to a frame start gives one whole set, clip_all included",
    "clip_all commit_sweep/count": "the frame after a commit that its frame start did not take",
    "clip_all apb_reset_sweep/whole": "an APB reset close to a frame start gives one whole set, clip_all included",
    "clip_all apb_reset_sweep/staged": "CONTROL reads 0x04 after each APB reset of the sweep",
    "revision reset/value": "REVISION reads 0x0500 after both resets",
    "revision address/bits": "REVISION read at 0x01D and 0x01F",
    "revision write/pslverr": "writes to REVISION complete with pslverr",
    "revision write/no_effect": "writes to REVISION leave it and every other register",
    "revision mid_frame/read": "REVISION read while a frame runs",
    "revision pending/read": "REVISION read with a commit pending",
    "revision pixel_reset/during": "REVISION read while the pixel reset is asserted",
    "revision pixel_reset/after": "REVISION read after the pixel reset",
    "revision apb_reset/first_access": "REVISION in the access stretched to pready after an APB reset",
    "revision apb_reset/after": "REVISION read after an APB reset in mid-frame",
    "clip_pause readback/reset_value": "CONTROL reads 0x04 after both resets",
    "clip_pause readback/after_write": "CONTROL right after each of ten writes, bits 5 to 0 as written",
    "clip_pause readback/address_bits": "a CONTROL write at 0x001",
    "clip_pause other_registers/control_kept": "writes to other addresses leave CONTROL[5]",
    "clip_pause other_registers/others_kept": "CONTROL writes leave FINE_BAND, COARSE_BAND and MOIRE",
    "clip_pause schedule/count": "twelve frames, each under the pause and clip_all committed in mid-frame before it",
    "clip_pause schedule/model_count": "each schedule frame's CLIP_COUNT against the model's count",
    "clip_pause readback_pending/at_once": "CONTROL right after writes while a commit of the pause is pending",
    "clip_pause readback_pending/after_take": "CONTROL after the frame start that takes the commit",
    "clip_pause pending_commit/count": "the frame takes the committed pause, not the later writes",
    "clip_pause staged_only/count": "a staged write without a commit leaves the next frame paused",
    "clip_pause cut_short/count": "a paused frame cut short counts nothing",
    "clip_pause cut_short/capture": "and is captured with clip_partial 1 and its frame number",
    "clip_pause resume/count": "a commit of 0 counts again from the next frame",
    "clip_pause apb_reset_before/count": "the frame that takes pause 1 with clip_all 1",
    "clip_pause apb_reset/staged_before": "CONTROL reads 0x34 before the APB reset",
    "clip_pause apb_reset/staged": "CONTROL reads 0x04 after the APB reset, the stretched access included",
    "clip_pause apb_reset/count": "the frame across the APB reset stays paused",
    "clip_pause apb_reset_held/count": "the frame after the APB reset, with no commit, stays paused",
    "clip_pause pixel_reset_before/count": "the frame that takes pause 1 with clip_all 0",
    "clip_pause pixel_reset/staged": "CONTROL keeps the pause across a pixel reset",
    "clip_pause pixel_reset/count": "the frame after a pixel reset counts",
    "clip_pause pixel_reset_mid_before/count": "the paused frame before the pixel reset in mid-frame",
    "clip_pause pixel_reset_mid_frame/count": "the frame after a pixel reset in mid-frame counts",
    "clip_pause pixel_reset_pending/staged": "CONTROL keeps the pause across a pixel reset with a commit pending",
    "clip_pause pixel_reset_pending/count": "a commit pending across a pixel reset carries the pause",
    "clip_pause both_resets/staged": "CONTROL reads 0x04 after both resets with the pause set",
    "clip_pause both_resets/count": "the frame after both resets counts",
    "clip_pause apb_reset_sweep/whole": "an APB reset close to a frame start gives one whole set, the pause included",
    "clip_pause apb_reset_sweep/staged": "CONTROL reads 0x04 after each APB reset of the sweep",
    "flags in_reset/low": "every flag low from the second rising edge after pix_rst_n falls, in any run",
    "flags frame_start/low_in_reset": "a reset at out_frame_start: flags low from its second edge",
    "flags line_end/low_in_reset": "a reset at out_line_end: flags low from its second edge",
    "flags mid_row/low_in_reset": "a reset in mid-row: flags low from its second edge",
    "flags frame_start/first_clock": "and low in the first clock after it",
    "flags line_end/first_clock": "and low in the first clock after it",
    "flags mid_row/first_clock": "and low in the first clock after it",
    "flags frame_start/after_reset": "and low until the next frame goes in",
    "flags line_end/after_reset": "and low until the next frame goes in",
    "flags mid_row/after_reset": "and low until the next frame goes in",
    "flags frame_start/next_frame": "the next frame whole and exact, and counted",
    "flags line_end/next_frame": "the next frame whole and exact, and counted",
    "flags mid_row/next_frame": "the next frame whole and exact, and counted",
    "handshake reset_read/pending": "COMMIT reads 1 3 APB clocks after a pixel reset that fell more than 3 APB clocks "
                                    "before pending clears",
    "handshake take/kept": "after such a reset, the first frame start that the interface allows takes the committed set",
    "handshake take/frame": "that frame takes the set that the read of COMMIT promised",
    "handshake later/frame": "and a later frame keeps it",
}

# Checks that repeat the commit and clear logic around the new fields, and those of the flags that no mutant
# reaches: in the blanking the flags are low already, and a mutant that leaves them high after the reset fails
# the frames of the part first
CONTEXT_CHECKS = {
    "clip_all commit_state/no_commit", "clip_all commit_state/waits", "clip_all commit_state/after_pixel_reset",
    "clip_all commit_state/pending_across_reset", "clip_all commit_state/before_step",
    "clip_all commit_state/after_step", "clip_all commit_state/after_apb_reset", "clip_all commit_timing/must_take",
    "clip_all commit_timing/must_wait", "clip_all commit_timing/kept_at_apb_reset",
    "clip_all clear_status/start_status", "clip_all clear_status/start_clip",
    "clip_pause commit_state/no_commit", "clip_pause commit_state/after_schedule", "clip_pause commit_state/waits",
    "clip_pause commit_state/after_pixel_reset", "clip_pause commit_state/pending_across_reset",
    "clip_pause commit_state/after_apb_reset", "clip_pause commit_timing/kept_at_apb_reset",
    "clip_pause apb_reset_sweep/count",
    "flags after_line_end/low_in_reset", "flags after_line_end/first_clock", "flags after_line_end/after_reset",
    "flags after_line_end/next_frame", "flags frame_start/dropped", "flags line_end/dropped", "flags mid_row/dropped",
    "flags after_line_end/dropped", "flags frame_start/cut", "flags line_end/cut", "flags mid_row/cut",
    "flags after_line_end/cut",
    # No mutant of this register file fails clear/early: pending cannot fall and rise again without a
    # commit, so it falls before the take only where the set is lost, which reset_read/pending and
    # take/kept report first
    "handshake clear/early",
    "handshake take/count", "handshake later/count", "handshake later/pending", "handshake clear/stays",
    "handshake clear/bound", "handshake early/pending", "handshake reference/repeat", "handshake pending/early",
    "handshake pending/late", "handshake apb_reset/ready", "handshake apb_reset/ready_in_pixel_reset",
    "handshake apb_reset/dropped", "handshake apb_reset/kept", "handshake take/whole", "handshake later/whole",
    "handshake early/whole", "handshake apb_reset/whole", "handshake apb_reset/next_whole",
}

CLASS_ANY = "(red == FULL_SCALE || green == FULL_SCALE || blue == FULL_SCALE)"
CLASS_ALL = "(red == FULL_SCALE && green == FULL_SCALE && blue == FULL_SCALE)"
COUNTER_CLASS = "clipped <= pixel_valid && !clip_pause && (clip_all ?"
LAST_PIXEL = "last_pixel <= pixel_valid && frame_end;"
PARTIAL_CAPTURE = "clip_partial <= frame_cut_short;"
READ_BACK = ("read_word[5:0] = {staged_clip_pause, staged_clip_all, staged_clear_status, staged_mask_enable,\n"
             "                                      staged_bayer_order};")
STAGED_LOAD = "      staged_clip_all <= apb_pwdata[4];\n"
STAGED_RESET = "      staged_clip_all <= CLIP_ALL_RESET;\n"
HOLD_LOAD = "      hold_clip_all <= staged_clip_all;\n"
ACTIVE_RESET = "      clip_all <= CLIP_ALL_RESET;\n"
ACTIVE_LOAD = "      clip_all <= hold_clip_all;\n"
REQUEST_LABEL = "  // Raise the commit request, drop it at the acknowledge\n"
STATUS_LABEL = "  // Request a status copy whenever the last one has been answered\n"
REVISION_READ = "REVISION_WORD: read_word[15:0] = {REVISION_MAJOR, revision_minor};"
REVISION_ERROR = "      CLIP_WORD,\n      REVISION_WORD: access_error = apb_pwrite;\n"
CONTROL_LOAD = "assign control_load = restore || (write_access && word == CONTROL_WORD);"
PAUSE_STAGED_LOAD = "      staged_clip_pause <= apb_pwdata[5];\n"
PAUSE_STAGED_RESET = "      staged_clip_pause <= CLIP_PAUSE_RESET;\n"
PAUSE_HOLD_LOAD = "      hold_clip_pause <= staged_clip_pause;\n"
PAUSE_ACTIVE_RESET = "      clip_pause <= CLIP_PAUSE_RESET;\n"
PAUSE_ACTIVE_LOAD = "      clip_pause <= hold_clip_pause;\n"
MINOR = "REVISION_MINOR = 8'd0;"
MINOR_SELECT = "REVISION_MINOR[index] ? minor_high[index] : minor_low[index]"
FLAG_LOAD = "  always_ff @(posedge clk) begin\n    out_valid <= next_valid;\n"
LINE_CLOCK_RESET = "      line_clock <= IDLE_CLOCK;\n"
LINE_NUMBER_RESET = "      line_number <= 13'd0;\n"
PIPE_ENABLE = "assign pipe_clock_enable = pipeline_busy | pipe_reset_clock;"
RERAISE_TERMS = "pixel_reset_held && pending && restored"
RERAISE = f"      end else if ({RERAISE_TERMS}) begin\n        commit_request <= 1'b1;\n"
ACK_DROP = "      end else if (commit_ack_seen) begin\n        commit_request <= 1'b0;\n"
PENDING = "assign pending = commit_request || commit_ack_seen || commit_ack_late;"
HELD = "assign pixel_reset_held = pixel_reset_seen || (|pixel_reset_late);"
MARK_CLEAR = "    end else if (pixel_reset_echo) begin\n      pixel_reset_mark <= 1'b0;\n"
MARK_FLOP = ("  always_ff @(posedge pix_clk or negedge pix_rst_n) begin\n    if (!pix_rst_n) begin\n"
             "      pixel_reset_mark <= 1'b1;\n" + MARK_CLEAR + "    end\n  end\n")


# The four-state start leaves a stopped pipeline clock's flags unknown, which fails every run at its first
# reset and stops it at its failure limit. From a start of zeros the flags are known, so each place of the
# flag part of pixel_reset is reached, and each is run alone.
FLAG_PHASES = ["frame_start", "line_end", "mid_row"]
ZERO_START = {"options": ["--two-state=0", "--two-state-module", "debayer_engine"],
              "runs": [("pixel_reset", [f"+flag_phase={phase}"]) for phase in FLAG_PHASES]}


def active_flop(text, reset=ACTIVE_RESET, load=ACTIVE_LOAD):
    # Take the active bit out of the active bank into a flop of its own
    return [("register_file.sv", reset, ""), ("register_file.sv", load, ""),
            ("register_file.sv", STATUS_LABEL, text + "\n" + STATUS_LABEL)]


def pause_flop(text):
    return active_flop(text, PAUSE_ACTIVE_RESET, PAUSE_ACTIVE_LOAD)


# Name, change, and the edits as (file, text in rtl/, mutated text)
MUTANTS = [
    ("clip_all_ignored", "the count takes any colour whatever clip_all is",
     [("clip_counter.sv", "!clip_pause && (clip_all ?", "!clip_pause && (1'b0 ?")]),
    ("clip_all_stuck_on", "the count takes three colours whatever clip_all is",
     [("clip_counter.sv", "!clip_pause && (clip_all ?", "!clip_pause && (1'b1 ?")]),
    ("all_any_swapped", "clip_all 1 counts any colour and 0 all three",
     [("clip_counter.sv", f"(clip_all ? {CLASS_ALL}\n                                          : {CLASS_ANY})",
       f"(clip_all ? {CLASS_ANY}\n                                          : {CLASS_ALL})")]),
    ("red_dropped", "red left out of the test for all three",
     [("clip_counter.sv", CLASS_ALL, "(green == FULL_SCALE && blue == FULL_SCALE)")]),
    ("green_dropped", "green left out of the test for all three",
     [("clip_counter.sv", CLASS_ALL, "(red == FULL_SCALE && blue == FULL_SCALE)")]),
    ("blue_dropped", "blue left out of the test for all three",
     [("clip_counter.sv", CLASS_ALL, "(red == FULL_SCALE && green == FULL_SCALE)")]),
    ("staged_not_read_back", "CONTROL[4] reads 0",
     [("register_file.sv", READ_BACK, READ_BACK.replace(" staged_clip_all,", " 1'b0,"))]),
    ("read_back_at_bit_5", "the staged bit reads at CONTROL[5] in place of clip_pause, and CONTROL[4] reads 0",
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_pause, staged_clip_all,", "{staged_clip_all, 1'b0,"))]),
    ("read_back_hold_bit", "CONTROL[4] reads the hold bit",
     [("register_file.sv", READ_BACK, READ_BACK.replace(" staged_clip_all,", " hold_clip_all,"))]),
    ("read_back_active_bit", "CONTROL[4] reads the active bit",
     [("register_file.sv", READ_BACK, READ_BACK.replace(" staged_clip_all,", " clip_all,"))]),
    ("read_back_in_fine_band", "the staged bit also reads at FINE_BAND[4]",
     [("register_file.sv", "FINE_BAND_WORD: read_word[15:0] = {staged_gain0, staged_core0};",
       "FINE_BAND_WORD: read_word[15:0] = {staged_gain0, staged_core0} | {11'd0, staged_clip_all, 4'd0};")]),
    ("staged_from_bit_5", "the staged bit takes write data bit 5",
     [("register_file.sv", STAGED_LOAD, STAGED_LOAD.replace("[4]", "[5]"))]),
    ("staged_not_reset", "the restore after an APB reset leaves the staged bit",
     [("register_file.sv", STAGED_RESET, "      staged_clip_all <= staged_clip_all;\n")]),
    ("staged_set_at_restore", "the restore loads 1 into the staged bit",
     [("register_file.sv", STAGED_RESET, "      staged_clip_all <= 1'b1;\n")]),
    ("staged_on_fine_band", "the staged bit loads with FINE_BAND instead of CONTROL",
     [("register_file.sv", STAGED_LOAD, ""), ("register_file.sv", STAGED_RESET, ""),
      ("register_file.sv", "      staged_core0 <= apb_pwdata[7:0];\n",
       "      staged_core0 <= apb_pwdata[7:0];\n" + STAGED_LOAD),
      ("register_file.sv", "      staged_core0 <= CORE0_RESET;\n", "      staged_core0 <= CORE0_RESET;\n" + STAGED_RESET)]),
    ("staged_frozen_while_pending", "writes leave the staged bit while a commit is pending",
     [("register_file.sv", STAGED_LOAD, "      staged_clip_all <= pending ? staged_clip_all : apb_pwdata[4];\n")]),
    ("hold_without_commit", "the hold bit follows the staged bit on every APB clock",
     [("register_file.sv", HOLD_LOAD, ""),
      ("register_file.sv", REQUEST_LABEL,
       "  always_ff @(posedge apb_clk) hold_clip_all <= staged_clip_all;\n\n" + REQUEST_LABEL)]),
    ("hold_never_loaded", "a commit leaves the hold bit",
     [("register_file.sv", HOLD_LOAD, "      hold_clip_all <= hold_clip_all;\n")]),
    ("hold_from_clear_status", "the hold bit takes the staged clear_status",
     [("register_file.sv", HOLD_LOAD, "      hold_clip_all <= staged_clear_status;\n")]),
    ("hold_reset_by_apb_reset", "the APB reset clears the hold bit",
     [("register_file.sv", HOLD_LOAD, ""),
      ("register_file.sv", REQUEST_LABEL,
       "  always_ff @(posedge apb_clk or negedge apb_rst_n) begin\n"
       "    if (!apb_rst_n) hold_clip_all <= 1'b0;\n"
       "    else if (commit_write) hold_clip_all <= staged_clip_all;\n"
       "  end\n\n" + REQUEST_LABEL)]),
    ("active_follows_hold", "the active bit takes the hold bit on every pixel clock",
     active_flop("  always_ff @(posedge pix_clk) clip_all <= hold_clip_all;\n")),
    ("active_at_request", "the active bit takes the hold bit when the request arrives, before the frame start",
     active_flop("  always_ff @(posedge pix_clk or negedge pix_rst_n) begin\n"
                 "    if (!pix_rst_n) clip_all <= 1'b0;\n"
                 "    else if (commit_request_seen && !commit_ack) clip_all <= hold_clip_all;\n"
                 "  end\n")),
    ("active_takes_staged", "the active bit takes the staged bit at a take",
     [("register_file.sv", ACTIVE_LOAD, "      clip_all <= staged_clip_all;\n")]),
    ("take_left_out", "the active bit takes the hold bit whenever its gate opens, right after a pixel reset too",
     active_flop("  always_ff @(posedge active_clk or negedge pix_rst_n) begin\n"
                 "    if (!pix_rst_n) clip_all <= 1'b0;\n"
                 "    else clip_all <= hold_clip_all;\n"
                 "  end\n")),
    ("active_not_cleared", "the pixel reset leaves the active bit",
     active_flop("  always_ff @(posedge active_clk) begin\n"
                 "    if (take) clip_all <= hold_clip_all;\n"
                 "  end\n")),
    ("active_set_by_reset", "the pixel reset sets the active bit",
     [("register_file.sv", ACTIVE_RESET, "      clip_all <= 1'b1;\n")]),
    ("active_cleared_by_apb_reset", "the APB reset also clears the active bit",
     active_flop("  always_ff @(posedge active_clk or negedge pix_rst_n or negedge apb_rst_n) begin\n"
                 "    if (!pix_rst_n || !apb_rst_n) clip_all <= 1'b0;\n"
                 "    else if (take) clip_all <= hold_clip_all;\n"
                 "  end\n")),
    ("minor_bit_0_high", "bit 0 of minor taken from the tie cell's high output",
     [("register_file.sv", REVISION_READ, REVISION_READ.replace("revision_minor}", "revision_minor[7:1], 1'b1}"))]),
    ("minor_bit_7_high", "bit 7 of minor taken from the tie cell's high output",
     [("register_file.sv", REVISION_READ, REVISION_READ.replace("revision_minor}", "1'b1, revision_minor[6:0]}"))]),
    ("major_wrong", "major reads 4, the last revision's",
     [("register_file.sv", "REVISION_MAJOR = 8'd5;", "REVISION_MAJOR = 8'd4;")]),
    ("major_at_bits_23_16", "major reads at bits 23 to 16",
     [("register_file.sv", REVISION_READ, "REVISION_WORD: read_word[23:0] = {REVISION_MAJOR, 8'd0, revision_minor};")]),
    ("minor_from_status", "minor reads the low byte of the status copy",
     [("register_file.sv", REVISION_READ, REVISION_READ.replace("revision_minor}", "status_copy[7:0]}"))]),
    ("revision_write_accepted", "a write to REVISION completes without pslverr",
     [("register_file.sv", REVISION_ERROR,
       "      CLIP_WORD: access_error = apb_pwrite;\n      REVISION_WORD: access_error = 1'b0;\n")]),
    ("revision_write_loads_control", "a write to REVISION also loads the staged CONTROL fields",
     [("register_file.sv", CONTROL_LOAD,
       "assign control_load = restore || (write_access && (word == CONTROL_WORD || word == REVISION_WORD));")]),
    ("revision_decode_moved", "REVISION decoded at 0x020",
     [("register_file.sv", "REVISION_WORD = 10'd7;", "REVISION_WORD = 10'd8;")]),
    # clip_pause, folded from release 3.1's metal fix
    ("pause_gate_left_out", "the count takes every pixel whatever clip_pause is",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && (clip_all ?")]),
    ("pause_gate_inverted", "the count takes pixels only while clip_pause is set",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && clip_pause && (clip_all ?")]),
    ("pause_gate_on_clip_all", "the gate reads clip_all in place of clip_pause",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && !clip_all && (clip_all ?")]),
    ("pause_gate_in_white_mode_only", "the pause gates the count only with clip_all 1",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && (clip_all ? !clip_pause &&")]),
    ("pause_gate_in_any_mode_only", "the pause gates the count only with clip_all 0",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && (clip_all ?"),
      ("clip_counter.sv", f": {CLASS_ANY}", f": !clip_pause && {CLASS_ANY}")]),
    ("pause_gate_on_capture", "the pause stops the capture at the frame's last pixel, not the count",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && (clip_all ?"),
      ("clip_counter.sv", LAST_PIXEL, "last_pixel <= pixel_valid && frame_end && !clip_pause;")]),
    ("pause_gate_clears_partial", "a paused frame is captured with clip_partial 0",
     [("clip_counter.sv", PARTIAL_CAPTURE, "clip_partial <= frame_cut_short && !clip_pause;")]),
    ("pause_staged_not_read_back", "CONTROL[5] reads 0",
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_pause,", "{1'b0,"))]),
    ("pause_read_back_hold_bit", "CONTROL[5] reads the hold bit",
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_pause,", "{hold_clip_pause,"))]),
    ("pause_read_back_active_bit", "CONTROL[5] reads the active bit",
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_pause,", "{clip_pause,"))]),
    ("pause_read_back_at_bit_6", "the staged bit reads at CONTROL[6]",
     [("register_file.sv", READ_BACK,
       READ_BACK.replace("[5:0] = {staged_clip_pause,", "[6:0] = {staged_clip_pause, 1'b0,"))]),
    ("pause_read_back_swapped", "CONTROL[5] and CONTROL[4] read each other's staged bit",
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_pause, staged_clip_all,",
                                                        "{staged_clip_all, staged_clip_pause,"))]),
    ("pause_read_back_in_fine_band", "the staged bit also reads at FINE_BAND[5]",
     [("register_file.sv", "FINE_BAND_WORD: read_word[15:0] = {staged_gain0, staged_core0};",
       "FINE_BAND_WORD: read_word[15:0] = {staged_gain0, staged_core0} | {10'd0, staged_clip_pause, 5'd0};")]),
    ("pause_staged_from_bit_4", "the staged bit takes write data bit 4",
     [("register_file.sv", PAUSE_STAGED_LOAD, PAUSE_STAGED_LOAD.replace("[5]", "[4]"))]),
    ("pause_staged_from_bit_6", "the staged bit takes write data bit 6",
     [("register_file.sv", PAUSE_STAGED_LOAD, PAUSE_STAGED_LOAD.replace("[5]", "[6]"))]),
    ("pause_staged_on_fine_band", "the staged bit loads with FINE_BAND instead of CONTROL",
     [("register_file.sv", PAUSE_STAGED_LOAD, ""), ("register_file.sv", PAUSE_STAGED_RESET, ""),
      ("register_file.sv", "      staged_core0 <= apb_pwdata[7:0];\n",
       "      staged_core0 <= apb_pwdata[7:0];\n" + PAUSE_STAGED_LOAD),
      ("register_file.sv", "      staged_core0 <= CORE0_RESET;\n", "      staged_core0 <= CORE0_RESET;\n" + PAUSE_STAGED_RESET)]),
    ("pause_staged_frozen_while_pending", "writes leave the staged bit while a commit is pending",
     [("register_file.sv", PAUSE_STAGED_LOAD, "      staged_clip_pause <= pending ? staged_clip_pause : apb_pwdata[5];\n")]),
    ("pause_staged_not_reset", "the restore after an APB reset leaves the staged bit",
     [("register_file.sv", PAUSE_STAGED_RESET, "      staged_clip_pause <= staged_clip_pause;\n")]),
    ("pause_staged_set_at_restore", "the restore loads 1 into the staged bit",
     [("register_file.sv", PAUSE_STAGED_RESET, "      staged_clip_pause <= 1'b1;\n")]),
    ("pause_staged_restore_from_data", "the restore loads write data bit 5",
     [("register_file.sv", PAUSE_STAGED_RESET, PAUSE_STAGED_LOAD)]),
    ("pause_hold_without_commit", "the hold bit follows the staged bit on every APB clock",
     [("register_file.sv", PAUSE_HOLD_LOAD, ""),
      ("register_file.sv", REQUEST_LABEL,
       "  always_ff @(posedge apb_clk) hold_clip_pause <= staged_clip_pause;\n\n" + REQUEST_LABEL)]),
    ("pause_hold_never_loaded", "a commit leaves the hold bit",
     [("register_file.sv", PAUSE_HOLD_LOAD, "      hold_clip_pause <= hold_clip_pause;\n")]),
    ("pause_hold_from_clip_all", "the hold bit takes the staged clip_all",
     [("register_file.sv", PAUSE_HOLD_LOAD, "      hold_clip_pause <= staged_clip_all;\n")]),
    ("pause_hold_reset_by_apb_reset", "the APB reset clears the hold bit",
     [("register_file.sv", PAUSE_HOLD_LOAD, ""),
      ("register_file.sv", REQUEST_LABEL,
       "  always_ff @(posedge apb_clk or negedge apb_rst_n) begin\n"
       "    if (!apb_rst_n) hold_clip_pause <= 1'b0;\n"
       "    else if (commit_write) hold_clip_pause <= staged_clip_pause;\n"
       "  end\n\n" + REQUEST_LABEL)]),
    ("pause_take_left_out", "the active bit takes the hold bit whenever its gate opens, right after a pixel reset too",
     pause_flop("  always_ff @(posedge active_clk or negedge pix_rst_n) begin\n"
                "    if (!pix_rst_n) clip_pause <= 1'b0;\n"
                "    else clip_pause <= hold_clip_pause;\n"
                "  end\n")),
    ("pause_active_follows_hold", "the active bit takes the hold bit on every pixel clock",
     pause_flop("  always_ff @(posedge pix_clk) clip_pause <= hold_clip_pause;\n")),
    ("pause_active_at_request", "the active bit takes the hold bit when the request arrives, before the frame start",
     pause_flop("  always_ff @(posedge pix_clk or negedge pix_rst_n) begin\n"
                "    if (!pix_rst_n) clip_pause <= 1'b0;\n"
                "    else if (commit_request_seen && !commit_ack) clip_pause <= hold_clip_pause;\n"
                "  end\n")),
    ("pause_active_not_cleared", "the pixel reset leaves the active bit",
     pause_flop("  always_ff @(posedge active_clk) begin\n"
                "    if (take) clip_pause <= hold_clip_pause;\n"
                "  end\n")),
    ("pause_active_set_by_reset", "the pixel reset sets the active bit",
     [("register_file.sv", PAUSE_ACTIVE_RESET, "      clip_pause <= 1'b1;\n")]),
    ("pause_active_takes_staged", "the active bit takes the staged bit at a take",
     [("register_file.sv", PAUSE_ACTIVE_LOAD, "      clip_pause <= staged_clip_pause;\n")]),
    ("pause_active_takes_hold_clip_all", "the active bit takes the hold clip_all at a take",
     [("register_file.sv", PAUSE_ACTIVE_LOAD, "      clip_pause <= hold_clip_all;\n")]),
    ("pause_active_cleared_by_apb_reset", "the APB reset also clears the active bit",
     pause_flop("  always_ff @(posedge active_clk or negedge pix_rst_n or negedge apb_rst_n) begin\n"
                "    if (!pix_rst_n || !apb_rst_n) clip_pause <= 1'b0;\n"
                "    else if (take) clip_pause <= hold_clip_pause;\n"
                "  end\n")),
    ("pause_minor_set_to_1", "REVISION minor reads 1, bit 0's tie cell on its high output as in release 3.1",
     [("register_file.sv", MINOR, "REVISION_MINOR = 8'd1;")]),
    ("pause_minor_bit_1_high", "bit 1 of minor taken from the tie cell's high output",
     [("register_file.sv", MINOR, "REVISION_MINOR = 8'd2;")]),
    ("pause_minor_bit_7_high", "bit 7 of minor taken from the tie cell's high output by its select",
     [("register_file.sv", MINOR, "REVISION_MINOR = 8'h80;")]),
    ("pause_minor_outputs_swapped", "each minor bit reads the other output of its tie cell",
     [("register_file.sv", MINOR_SELECT, "REVISION_MINOR[index] ? minor_low[index] : minor_high[index]")]),

    # Commit handshake through a pixel reset
    ("handshake_no_reraise", "the request is not raised again when the APB domain sees a pixel reset",
     [("register_file.sv", RERAISE, "")]),
    ("handshake_mark_without_echo", "the mark clears at the first pixel clock after the reset, without the echo",
     [("register_file.sv", MARK_CLEAR, "    end else begin\n      pixel_reset_mark <= 1'b0;\n")]),
    ("handshake_mark_without_reset", "the mark has no reset, so no pixel reset sets it",
     [("register_file.sv", MARK_FLOP,
       "  always_ff @(posedge pix_clk) begin\n    if (pixel_reset_echo) begin\n      pixel_reset_mark <= 1'b0;\n"
       "    end\n  end\n")]),
    ("handshake_pending_without_late", "pending ends with the acknowledge, without its clock beyond it",
     [("register_file.sv", PENDING, "assign pending = commit_request || commit_ack_seen;")]),
    ("handshake_reraise_late", "the request is raised again two clocks after the reset's mark is seen",
     [("register_file.sv", RERAISE_TERMS, "pixel_reset_late[1] && pending && restored")]),
    ("handshake_pending_without_request", "pending leaves out the request, so COMMIT reads 0 until the acknowledge",
     [("register_file.sv", PENDING, "assign pending = commit_ack_seen || commit_ack_late;")]),
    ("handshake_ack_without_take", "the pixel domain acknowledges a request at once, without waiting for a frame start",
     [("register_file.sv", "      if (take) begin\n        commit_ack <= 1'b1;\n",
       "      if (take || commit_request_seen) begin\n        commit_ack <= 1'b1;\n")]),
    ("handshake_request_only_while_held", "the request falls on every clock without a commit or a seen reset",
     [("register_file.sv", ACK_DROP, "      end else begin\n        commit_request <= 1'b0;\n")]),
    ("handshake_reraise_without_pending", "the request is raised again at every seen reset, with no commit pending",
     [("register_file.sv", RERAISE_TERMS, "pixel_reset_held && restored")]),

    # Flags in a pixel reset
    ("flags_valid_set_in_reset", "out_valid takes an asynchronous set from the pixel reset",
     [("reconstruction.sv", FLAG_LOAD,
       "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) out_valid <= 1'b1;\n"
       "    else out_valid <= next_valid;\n  end\n\n  always_ff @(posedge clk) begin\n")]),
    ("flags_line_reset_on_output_row", "the pipeline resets to a frame's first output pixel, so out_valid and "
     "out_frame_start load 1 in the reset",
     [("reconstruction.sv", LINE_CLOCK_RESET, "      line_clock <= 10'(FIRST_LOAD);\n"),
      ("reconstruction.sv", LINE_NUMBER_RESET, "      line_number <= 13'(OUTPUT_ROW_LAG);\n")]),
    ("flags_timer_reset_to_line_end", "the line timer resets to a line's last output pixel, so out_line_end "
     "loads 1 in the reset on an output row",
     [("reconstruction.sv", LINE_CLOCK_RESET, "      line_clock <= 10'(LAST_LOAD);\n"),
      ("reconstruction.sv", LINE_NUMBER_RESET, "      line_number <= 13'(OUTPUT_ROW_LAG) + 13'd1;\n")]),
    ("flags_clock_stopped_in_reset", "the pipeline clock stops in the pixel reset, so the flags hold",
     [("debayer_engine.sv", PIPE_ENABLE, "assign pipe_clock_enable = pipeline_busy;")]),
    ("flags_clock_stopped_zero_start", "the same, from a start of zeros, through each place of pixel_reset alone",
     [("debayer_engine.sv", PIPE_ENABLE, "assign pipe_clock_enable = pipeline_busy;")], ZERO_START),
]

# Mutants that change nothing at the ports by the reasoning given, which must survive
EXPECTED_SURVIVORS = [
    # After an APB reset pending can be set before the restore only through the acknowledge, which the APB domain
    # samples from its third clock after the release. The pixel domain drops it three pixel clocks after the reset
    # asserts, so while pix_clk runs faster than apb_pclk (82.5 MHz against at most 50 MHz) the term never decides.
    ("handshake_reraise_without_restored", "the request is raised again at a seen reset before the restore too",
     [("register_file.sv", RERAISE_TERMS, "pixel_reset_held && pending")]),
    # Survive the bench, which cannot make two synchronizers take one change on different edges, and fail
    # make handshake-proofs, whose synchronizers may take a change one clock late
    ("handshake_held_without_late", "the request is held only while the reset's mark is seen, not two clocks after",
     [("register_file.sv", HELD, "assign pixel_reset_held = pixel_reset_seen;")]),
    ("handshake_held_one_late", "the request is held one clock after the reset's mark instead of two",
     [("register_file.sv", HELD, "assign pixel_reset_held = pixel_reset_seen || pixel_reset_late[0];")]),
    ("handshake_ack_before_reraise", "the acknowledge drops the request ahead of the re-raise",
     [("register_file.sv", RERAISE + ACK_DROP,
       "      end else if (commit_ack_seen) begin\n        commit_request <= 1'b0;\n"
       "      end else if (pixel_reset_held && pending && restored) begin\n        commit_request <= 1'b1;\n")]),
]


def say(text):
    print(f"hand_mutants: {text}", flush=True)


def simulator():
    command = os.environ.get("SIM_CMD", "").strip()
    if not command:
        found = re.search(r"^SIM_CMD\s*=\s*(.+)$", TOOLS.read_text(), re.M)
        if not found:
            raise SystemExit(f"hand_mutants: SIM_CMD is not set and {TOOLS.relative_to(ROOT)} gives none")
        command = found.group(1).strip()
    return shlex.split(command)


def edit(folder, file, old, new):
    path = folder / file
    text = path.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"hand_mutants: {file} does not hold exactly one {old!r}")
    if new == old:
        raise SystemExit(f"hand_mutants: an edit of {file} leaves {old!r} as it is")
    path.write_text(text.replace(old, new))


def file_list(work, rtl, design):
    sources = [rtl / Path(name).name for name in design["files"]]
    sources += [ROOT / name for name in MODELS]
    sources += [ROOT / name for name in design["bench"]["files"]]
    for source in sources:
        if not source.is_file():
            raise SystemExit(f"hand_mutants: missing {source}")
    path = work / "files.f"
    path.write_text("".join(f"{source}\n" for source in sources))
    return path


def run_one(command, run, period, log, timeout):
    test, plusargs = run
    try:
        with open(log, "w") as output:
            subprocess.run(command + [f"+test={test}"] + plusargs + [f"+period_ns={period}"], stdout=output,
                           stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return {"test": test, "verdict": "BENCH FAIL time-out", "checks": set(), "started": True, "misses": 0}
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    misses = [line for line in lines if " MISS " in line]
    test = " ".join([test] + plusargs)
    return {"test": test, "verdict": verdicts[-1] if verdicts else "BENCH FAIL no verdict",
            "checks": {name for line in misses for name in CHECK_NAME.findall(line)},
            "started": any(" ns] " in line for line in lines), "misses": len(misses)}


def log_name(run):
    test, plusargs = run
    return "_".join([test] + [argument.lstrip("+").replace("=", "_") for argument in plusargs]) + ".log"


def run_all(rtl, work, design, tests, pool, timeout, options=()):
    work.mkdir(parents=True, exist_ok=True)
    command = simulator() + list(options) + ["-f", str(file_list(work, rtl, design)), "--top", design["bench"]["top"]]
    period = design["clocks"][0]["period_ns"]
    runs = [test if isinstance(test, tuple) else (test, []) for test in tests]
    results = list(pool.map(lambda run: run_one(command, run, period, work / log_name(run), timeout), runs))
    if not any(result["started"] for result in results):
        raise SystemExit(f"hand_mutants: no run reached the bench in {work}, see {work / log_name(runs[0])}")
    return results


def mutate(name, edits, work_root):
    work = work_root / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    for file, old, new in edits:
        edit(work / "rtl", file, old, new)
    return work


def main():
    parser = argparse.ArgumentParser(description="Run the bench on hand mutants of the clip modes, REVISION, the "
                                                 "flags in a pixel reset and the commit handshake.")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/hand_mutants")
    parser.add_argument("--only", nargs="*", help="mutant names; none runs no mutant")
    parser.add_argument("--runs", nargs="*", help="run names (default: every run of the design description)")
    parser.add_argument("--jobs", type=int, default=12, help="simulations at once")
    parser.add_argument("--timeout", type=float, default=300, help="seconds for each run")
    parser.add_argument("--design-first", action="store_true", help="run the unchanged RTL first, which must pass")
    arguments = parser.parse_args()
    design = json.loads(DESIGN.read_text())
    tests = arguments.runs or [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]
    work_root = arguments.work.resolve()
    started = time.monotonic()

    # Check that every listed check is in the bench
    bench_text = "".join((ROOT / name).read_text() for name in design["bench"]["files"])
    for check in list(NEW_CHECKS) + sorted(CONTEXT_CHECKS):
        prefix, name = check.split(" ")
        part = name.split("/")[0]
        suffix = name.split("/")[1]
        if f'"{name}"' not in bench_text and check not in bench_text and \
                not (name.endswith("/count") and f'"{part}"' in bench_text) and \
                not (prefix == "flags" and f'"{part}"' in bench_text and f"{prefix} %s/{suffix}" in bench_text):
            raise SystemExit(f"hand_mutants: the bench has no check {check}")

    everything = MUTANTS + EXPECTED_SURVIVORS
    expected = {mutant[0] for mutant in EXPECTED_SURVIVORS}
    selected = [mutant for mutant in everything if arguments.only is None or mutant[0] in arguments.only]
    unknown_names = sorted(set(arguments.only or []) - {mutant[0] for mutant in everything})
    if unknown_names:
        raise SystemExit(f"hand_mutants: no mutant named {', '.join(unknown_names)}")
    say(f"{len(selected)} mutants of rtl/, {len(expected & {mutant[0] for mutant in selected})} of them expected to survive, runs {', '.join(tests)}, {arguments.jobs} simulations at once, "
        f"work in {work_root}")

    # Apply every edit first, so that a stale mutant stops the check before any simulation
    works = {mutant[0]: mutate(mutant[0], mutant[2], work_root) for mutant in selected}
    trials = {mutant[0]: mutant[3] for mutant in selected if len(mutant) > 3}

    with ThreadPoolExecutor(arguments.jobs) as pool:
        # Run the RTL as it is
        if arguments.design_first:
            work = work_root / "design"
            shutil.rmtree(work, ignore_errors=True)
            results = run_all(ROOT / "rtl", work, design, tests, pool, arguments.timeout)
            failed = [result for result in results if result["verdict"] != "BENCH PASS"]
            say(f"unchanged RTL: {len(failed)} of {len(tests)} runs fail")
            for result in failed:
                say(f"  {result['test']}: {result['verdict'][:220]}")
            if failed:
                say("FAIL: the unchanged RTL must pass every run")
                return 1

            # Run it under each set of simulator options that a mutant takes
            for index, trial in enumerate({repr(trial): trial for trial in trials.values()}.values()):
                work = work_root / f"design_trial_{index}"
                shutil.rmtree(work, ignore_errors=True)
                results = run_all(ROOT / "rtl", work, design, trial["runs"], pool, arguments.timeout, trial["options"])
                failed = [result for result in results if result["verdict"] != "BENCH PASS"]
                say(f"unchanged RTL with {' '.join(trial['options'])}: {len(failed)} of {len(results)} runs fail")
                for result in failed:
                    say(f"  {result['test']}: {result['verdict'][:220]}")
                if failed:
                    say("FAIL: the unchanged RTL must pass every run")
                    return 1

        # Build and run each mutant, every run of one mutant at once
        rows = []
        seen = {}
        for name, change, *_rest in selected:
            work = works[name]
            say(f"{name}: {change}")
            trial = trials.get(name, {"options": [], "runs": tests})
            results = run_all(work / "rtl", work, design, trial["runs"], pool, arguments.timeout, trial["options"])
            failed = [result for result in results if result["verdict"] != "BENCH PASS"]
            checks = set()
            for result in failed:
                say(f"  {result['test']}: {result['misses']} misses, {result['verdict'][:200]}")
                checks |= result["checks"]
            for check in checks:
                seen.setdefault(check, []).append(name)
            if checks:
                say(f"  named checks that fail: {', '.join(sorted(checks))}")
            rows.append((name, [result["test"] for result in failed], sorted(checks)))

    # Summarize by mutant, then by check
    say("results:")
    for name, runs, _checks in rows:
        verdict = ', '.join(runs) if runs else 'SURVIVES'
        say(f"  {name:<34} {verdict}{' (expected to survive)' if name in expected else ''}")
    survivors = [name for name, runs, _ in rows if not runs and name not in expected]
    equivalent = [name for name, runs, _ in rows if not runs and name in expected]
    wrongly_killed = [name for name, runs, _ in rows if runs and name in expected]
    missed = [check for check in NEW_CHECKS if check not in seen]
    counted = [row for row in rows if row[0] not in expected]
    say(f"{len(counted) - len(survivors)} of {len(counted)} mutants killed; survivors: {', '.join(survivors) or 'none'}")
    if equivalent or wrongly_killed:
        say(f"expected survivors that survived: {', '.join(equivalent) or 'none'}; "
            f"that were killed, against the reasoning: {', '.join(wrongly_killed) or 'none'}")
    say("named checks and the mutants that fail them:")
    for check, text in NEW_CHECKS.items():
        say(f"  {check:<40} {', '.join(seen.get(check, [])) or 'NOT SEEN FAILING'} ({text})")
    for check in sorted(CONTEXT_CHECKS):
        say(f"  {check:<40} {', '.join(seen.get(check, [])) or 'not seen failing'} (context)")
    unknown = sorted(set(seen) - set(NEW_CHECKS) - CONTEXT_CHECKS)
    if unknown:
        say(f"checks that failed but are not listed here: {', '.join(unknown)}")
    whole = arguments.only is None and not arguments.runs
    if whole:
        say(f"new checks never seen failing: {', '.join(missed) or 'none'}")
    say(f"done in {time.monotonic() - started:.0f} s")
    failed = bool(survivors or wrongly_killed or unknown or (whole and missed))
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
