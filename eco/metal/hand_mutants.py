#!/usr/bin/env python3
# Hand mutants of clip_pause and REVISION minor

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

ROOT = Path(__file__).resolve().parent.parent.parent
SOURCE = ROOT / "build/eco_metal/src"
DESIGN = ROOT / "designs/debayer_engine_metal.json"
TOOLS = ROOT / "tools/tools.mk"
MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_2.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
          "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
CHECK_NAME = re.compile(r"\b((?:clip_pause|clip_all|revision) [a-z_]+/[a-z_]+)")

# Checks that test the new logic, each of which some mutant must fail
NEW_CHECKS = {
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
    "revision reset/value": "REVISION reads 0x0301 after both resets",
    "revision address/bits": "REVISION read at 0x01D and 0x01F",
    "revision pending/read": "REVISION read with a commit pending",
    "revision mid_frame/read": "REVISION read while a frame runs",
    "revision pixel_reset/during": "REVISION read while the pixel reset is asserted",
    "revision pixel_reset/after": "REVISION read after the pixel reset",
    "revision apb_reset/first_access": "REVISION in the access stretched to pready after an APB reset",
    "revision apb_reset/after": "REVISION read after an APB reset in mid-frame",
}

# Checks that repeat the commit logic around the new field, and those of revision 3.0's white-clip mode,
# taken from the copy's own hand mutants
sys.path.insert(0, str(SOURCE / "tb"))
import hand_mutants as base  # noqa: E402

CONTEXT_CHECKS = {check for check in base.NEW_CHECKS if check.startswith("clip_all ")} | base.CONTEXT_CHECKS | {
    "clip_pause commit_state/no_commit", "clip_pause commit_state/after_schedule", "clip_pause commit_state/waits",
    "clip_pause commit_state/after_pixel_reset", "clip_pause commit_state/pending_across_reset",
    "clip_pause commit_state/after_apb_reset", "clip_pause commit_timing/kept_at_apb_reset",
    "clip_pause apb_reset_sweep/count", "revision write/pslverr", "revision write/no_effect",
}

COUNTER_CLASS = "clipped <= pixel_valid && !clip_pause && (clip_all ?"
CLASS_ANY = "(red == FULL_SCALE || green == FULL_SCALE || blue == FULL_SCALE)"
CLASS_ALL = "(red == FULL_SCALE && green == FULL_SCALE && blue == FULL_SCALE)"
LAST_PIXEL = "last_pixel <= pixel_valid && frame_end;"
PARTIAL_CAPTURE = "clip_partial <= frame_cut_short;"
READ_BACK = ("read_word[5:0] = {staged_clip_pause, staged_clip_all, staged_clear_status, staged_mask_enable,\n"
             "                                      staged_bayer_order};")
STAGED_LOAD = "      staged_clip_pause <= apb_pwdata[5];\n"
STAGED_RESET = "      staged_clip_pause <= CLIP_PAUSE_RESET;\n"
HOLD_LOAD = "      hold_clip_pause <= staged_clip_pause;\n"
ACTIVE = "  always_ff @(posedge active_clk) begin\n    clip_pause <= take && hold_clip_pause;\n  end\n"
REQUEST_LABEL = "  // Raise the commit request, drop it at the acknowledge\n"
MINOR = "REVISION_MINOR = 8'd1;"
MINOR_SELECT = "REVISION_MINOR[index] ? minor_high[index] : minor_low[index]"


def active(text):
    return [("register_file.sv", ACTIVE, text)]


# Name, change, and the edits as (file, text in the patched RTL, mutated text)
MUTANTS = [
    ("gate_left_out", "the count takes every pixel whatever clip_pause is",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && (clip_all ?")]),
    ("gate_inverted", "the count takes pixels only while clip_pause is set",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && clip_pause && (clip_all ?")]),
    ("gate_on_clip_all", "the gate reads clip_all in place of clip_pause",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && !clip_all && (clip_all ?")]),
    ("gate_in_white_mode_only", "the pause gates the count only with clip_all 1",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && (clip_all ? !clip_pause &&")]),
    ("gate_in_any_mode_only", "the pause gates the count only with clip_all 0",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && (clip_all ?"),
      ("clip_counter.sv", f": {CLASS_ANY}", f": !clip_pause && {CLASS_ANY}")]),
    ("gate_on_capture", "the pause stops the capture at the frame's last pixel, not the count",
     [("clip_counter.sv", COUNTER_CLASS, "clipped <= pixel_valid && (clip_all ?"),
      ("clip_counter.sv", LAST_PIXEL, "last_pixel <= pixel_valid && frame_end && !clip_pause;")]),
    ("gate_clears_partial", "a paused frame is captured with clip_partial 0",
     [("clip_counter.sv", PARTIAL_CAPTURE, "clip_partial <= frame_cut_short && !clip_pause;")]),
    ("staged_not_read_back", "CONTROL[5] reads 0",
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_pause,", "{1'b0,"))]),
    ("read_back_hold_bit", "CONTROL[5] reads the hold bit",
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_pause,", "{hold_clip_pause,"))]),
    ("read_back_active_bit", "CONTROL[5] reads the active bit",
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_pause,", "{clip_pause,"))]),
    ("read_back_at_bit_6", "the staged bit reads at CONTROL[6]",
     [("register_file.sv", READ_BACK,
       READ_BACK.replace("[5:0] = {staged_clip_pause,", "[6:0] = {staged_clip_pause, 1'b0,"))]),
    ("read_back_swapped", "CONTROL[5] and CONTROL[4] read each other's staged bit",
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_pause, staged_clip_all,",
                                                        "{staged_clip_all, staged_clip_pause,"))]),
    ("read_back_in_fine_band", "the staged bit also reads at FINE_BAND[5]",
     [("register_file.sv", "FINE_BAND_WORD: read_word[15:0] = {staged_gain0, staged_core0};",
       "FINE_BAND_WORD: read_word[15:0] = {staged_gain0, staged_core0} | {10'd0, staged_clip_pause, 5'd0};")]),
    ("staged_from_bit_4", "the staged bit takes write data bit 4",
     [("register_file.sv", STAGED_LOAD, STAGED_LOAD.replace("[5]", "[4]"))]),
    ("staged_from_bit_6", "the staged bit takes write data bit 6",
     [("register_file.sv", STAGED_LOAD, STAGED_LOAD.replace("[5]", "[6]"))]),
    ("staged_on_fine_band", "the staged bit loads with FINE_BAND instead of CONTROL",
     [("register_file.sv", STAGED_LOAD, ""), ("register_file.sv", STAGED_RESET, ""),
      ("register_file.sv", "      staged_core0 <= apb_pwdata[7:0];\n",
       "      staged_core0 <= apb_pwdata[7:0];\n" + STAGED_LOAD),
      ("register_file.sv", "      staged_core0 <= CORE0_RESET;\n", "      staged_core0 <= CORE0_RESET;\n" + STAGED_RESET)]),
    ("staged_frozen_while_pending", "writes leave the staged bit while a commit is pending",
     [("register_file.sv", STAGED_LOAD, "      staged_clip_pause <= pending ? staged_clip_pause : apb_pwdata[5];\n")]),
    ("staged_not_reset", "the restore after an APB reset leaves the staged bit",
     [("register_file.sv", STAGED_RESET, "      staged_clip_pause <= staged_clip_pause;\n")]),
    ("staged_set_at_restore", "the restore loads 1 into the staged bit",
     [("register_file.sv", STAGED_RESET, "      staged_clip_pause <= 1'b1;\n")]),
    ("staged_restore_from_data", "the restore loads write data bit 5",
     [("register_file.sv", STAGED_RESET, STAGED_LOAD)]),
    ("hold_without_commit", "the hold bit follows the staged bit on every APB clock",
     [("register_file.sv", HOLD_LOAD, ""),
      ("register_file.sv", REQUEST_LABEL,
       "  always_ff @(posedge apb_clk) hold_clip_pause <= staged_clip_pause;\n\n" + REQUEST_LABEL)]),
    ("hold_never_loaded", "a commit leaves the hold bit",
     [("register_file.sv", HOLD_LOAD, "      hold_clip_pause <= hold_clip_pause;\n")]),
    ("hold_from_clip_all", "the hold bit takes the staged clip_all",
     [("register_file.sv", HOLD_LOAD, "      hold_clip_pause <= staged_clip_all;\n")]),
    ("hold_reset_by_apb_reset", "the APB reset clears the hold bit",
     [("register_file.sv", HOLD_LOAD, ""),
      ("register_file.sv", REQUEST_LABEL,
       "  always_ff @(posedge apb_clk or negedge apb_rst_n) begin\n"
       "    if (!apb_rst_n) hold_clip_pause <= 1'b0;\n"
       "    else if (commit_write) hold_clip_pause <= staged_clip_pause;\n"
       "  end\n\n" + REQUEST_LABEL)]),
    ("take_left_out", "the active bit takes the hold bit at every clock of its gate, in reset as well",
     active("  always_ff @(posedge active_clk) begin\n    clip_pause <= hold_clip_pause;\n  end\n")),
    ("active_follows_hold", "the active bit takes the hold bit on every pixel clock",
     active("  always_ff @(posedge pix_clk) begin\n    clip_pause <= hold_clip_pause;\n  end\n")),
    ("active_at_request", "the active bit takes the hold bit when the request arrives, before the frame start",
     active("  always_ff @(posedge pix_clk) begin\n"
            "    if (!pix_rst_n) clip_pause <= 1'b0;\n"
            "    else if (commit_request_seen && !commit_ack) clip_pause <= hold_clip_pause;\n"
            "  end\n")),
    ("active_not_cleared", "the active bit keeps its value at gate clocks without a take, so a pixel reset leaves it",
     active("  always_ff @(posedge active_clk) begin\n"
            "    clip_pause <= take ? hold_clip_pause : clip_pause;\n  end\n")),
    ("active_set_without_take", "the active bit loads 1 at gate clocks without a take, as in a pixel reset",
     active("  always_ff @(posedge active_clk) begin\n"
            "    clip_pause <= take ? hold_clip_pause : 1'b1;\n  end\n")),
    ("active_takes_staged", "the active bit takes the staged bit at a take",
     active("  always_ff @(posedge active_clk) begin\n    clip_pause <= take && staged_clip_pause;\n  end\n")),
    ("active_takes_hold_clip_all", "the active bit takes the hold clip_all at a take",
     active("  always_ff @(posedge active_clk) begin\n    clip_pause <= take && hold_clip_all;\n  end\n")),
    ("active_cleared_by_apb_reset", "the APB reset also clears the active bit",
     active("  always_ff @(posedge active_clk or negedge apb_rst_n) begin\n"
            "    if (!apb_rst_n) clip_pause <= 1'b0;\n"
            "    else clip_pause <= take && hold_clip_pause;\n"
            "  end\n")),
    ("minor_left_at_0", "REVISION minor reads 0, every tie cell left on its low output",
     [("register_file.sv", MINOR, "REVISION_MINOR = 8'd0;")]),
    ("minor_bit_1_high", "bit 1 of minor taken from the tie cell's high output as well",
     [("register_file.sv", MINOR, "REVISION_MINOR = 8'd3;")]),
    ("minor_bit_7_high", "bit 7 of minor taken from the tie cell's high output as well",
     [("register_file.sv", MINOR, "REVISION_MINOR = 8'h81;")]),
    ("minor_outputs_swapped", "each minor bit reads the other output of its tie cell",
     [("register_file.sv", MINOR_SELECT, "REVISION_MINOR[index] ? minor_low[index] : minor_high[index]")]),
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
    path.write_text(text.replace(old, new))


def file_list(work, rtl, design):
    sources = [rtl / Path(name).name for name in design["files"]]
    sources += [SOURCE / name for name in MODELS]
    sources += [ROOT / name for name in design["bench"]["files"]]
    for source in sources:
        if not source.is_file():
            raise SystemExit(f"hand_mutants: missing {source}")
    path = work / "files.f"
    path.write_text("".join(f"{source}\n" for source in sources))
    return path


def run_one(command, test, period, log, timeout):
    try:
        with open(log, "w") as output:
            subprocess.run(command + [f"+test={test}", f"+period_ns={period}"], stdout=output,
                           stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return {"test": test, "verdict": "BENCH FAIL time-out", "checks": set(), "started": True, "misses": 0}
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    misses = [line for line in lines if " MISS " in line]
    return {"test": test, "verdict": verdicts[-1] if verdicts else "BENCH FAIL no verdict",
            "checks": {name for line in misses for name in CHECK_NAME.findall(line)},
            "started": any(" ns] " in line for line in lines), "misses": len(misses)}


def run_all(rtl, work, design, tests, pool, timeout):
    work.mkdir(parents=True, exist_ok=True)
    command = simulator() + ["-f", str(file_list(work, rtl, design)), "--top", design["bench"]["top"]]
    period = design["clocks"][0]["period_ns"]
    results = list(pool.map(lambda test: run_one(command, test, period, work / f"{test}.log", timeout), tests))
    if not any(result["started"] for result in results):
        raise SystemExit(f"hand_mutants: no run reached the bench in {work}, see {work / (tests[0] + '.log')}")
    return results


def mutate(name, edits, work_root):
    work = work_root / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(SOURCE / "rtl", work / "rtl")
    for file, old, new in edits:
        edit(work / "rtl", file, old, new)
    return work


def main():
    parser = argparse.ArgumentParser(description="Run the patched bench on hand mutants of clip_pause and REVISION minor.")
    parser.add_argument("--work", type=Path, default=SOURCE.parent / "hand_mutants")
    parser.add_argument("--only", nargs="*", help="mutant names; none runs no mutant")
    parser.add_argument("--runs", nargs="*", help="run names (default: every run of the design description)")
    parser.add_argument("--jobs", type=int, default=12, help="simulations at once")
    parser.add_argument("--timeout", type=float, default=300, help="seconds for each run")
    parser.add_argument("--design-first", action="store_true", help="run the patched RTL first, which must pass")
    arguments = parser.parse_args()
    design = json.loads(DESIGN.read_text())
    tests = arguments.runs or [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]
    work_root = arguments.work.resolve()
    started = time.monotonic()

    # Check that the copy is patched and that every listed check is in its bench
    if MINOR not in (SOURCE / "rtl/register_file.sv").read_text():
        raise SystemExit(f"hand_mutants: {SOURCE / 'rtl'} is not the 3.1 RTL, run make metal-src")
    bench_text = "".join((ROOT / name).read_text() for name in design["bench"]["files"])
    for check in list(NEW_CHECKS) + sorted(CONTEXT_CHECKS):
        prefix, name = check.split(" ")
        part = name.split("/")[0]
        if f'"{name}"' not in bench_text and check not in bench_text and \
                not (name.endswith("/count") and f'"{part}"' in bench_text):
            raise SystemExit(f"hand_mutants: the bench has no check {check}")

    selected = [mutant for mutant in MUTANTS if arguments.only is None or mutant[0] in arguments.only]
    unknown_names = sorted(set(arguments.only or []) - {mutant[0] for mutant in MUTANTS})
    if unknown_names:
        raise SystemExit(f"hand_mutants: no mutant named {', '.join(unknown_names)}")
    say(f"{len(selected)} mutants of the 3.1 RTL, runs {', '.join(tests)}, {arguments.jobs} simulations at once, "
        f"work in {work_root}")

    # Apply every edit first, so that a stale mutant stops the check before any simulation
    works = {name: mutate(name, edits, work_root) for name, _change, edits in selected}

    with ThreadPoolExecutor(arguments.jobs) as pool:
        # Run the RTL as it is
        if arguments.design_first:
            work = work_root / "design"
            shutil.rmtree(work, ignore_errors=True)
            results = run_all(SOURCE / "rtl", work, design, tests, pool, arguments.timeout)
            failed = [result for result in results if result["verdict"] != "BENCH PASS"]
            say(f"patched RTL: {len(failed)} of {len(tests)} runs fail")
            for result in failed:
                say(f"  {result['test']}: {result['verdict'][:220]}")
            if failed:
                say("FAIL: the patched RTL must pass every run")
                return 1

        # Build and run each mutant, every run of one mutant at once
        rows = []
        seen = {}
        for name, change, _edits in selected:
            work = works[name]
            say(f"{name}: {change}")
            results = run_all(work / "rtl", work, design, tests, pool, arguments.timeout)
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
        say(f"  {name:<30} {', '.join(runs) if runs else 'SURVIVES'}")
    survivors = [name for name, runs, _ in rows if not runs]
    missed = [check for check in NEW_CHECKS if check not in seen]
    say(f"{len(rows) - len(survivors)} of {len(rows)} mutants killed; survivors: {', '.join(survivors) or 'none'}")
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
    failed = bool(survivors or unknown or (whole and missed))
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
