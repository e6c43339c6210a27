#!/usr/bin/env python3
# Hand mutants of the white-clip mode

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SOURCE = ROOT / "build/eco_metal/src"
DESIGN = ROOT / "designs/debayer_engine_metal.json"
TOOLS = ROOT / "tools/tools.mk"
MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_2.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
          "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
NEW_RUN = "clip_all_mode"
CHECK_NAME = re.compile(r"clip_all ([a-z_]+/[a-z_]+)")

# Checks of the new run that test the white-clip mode
NEW_CHECKS = {
    "readback/reset_value": "CONTROL reads 0x04 after both resets",
    "readback/after_write": "CONTROL right after each of ten writes",
    "readback/address_bits": "a CONTROL write at 0x002",
    "other_registers/control_kept": "writes to other addresses leave CONTROL[4]",
    "other_registers/others_kept": "CONTROL writes leave FINE_BAND, COARSE_BAND and MOIRE",
    "readback_pending/at_once": "CONTROL right after writes while a commit is pending",
    "readback_pending/after_take": "CONTROL after the frame start that takes the commit",
    "pending_commit/count": "the frame takes the committed clip_all 1, not the later write of 0",
    "commit_mid_frame/count": "frames around commits in mid-frame, each under its own setting",
    "clear_status/count": "the frame that takes clip_all 1 with clear_status",
    "clear_status/capture": "that frame's capture, with clip_frame 0",
    "apb_reset/staged_before": "CONTROL reads 0x1C before the APB reset",
    "apb_reset/staged": "CONTROL reads 0x04 after the APB reset, the stretched access included",
    "apb_reset/count": "the frame across the APB reset keeps clip_all 1",
    "pixel_reset/staged": "CONTROL keeps clip_all 1 across a pixel reset",
    "pixel_reset/count": "the frame after a pixel reset counts with clip_all 0",
    "pixel_reset_pending/staged": "CONTROL keeps clip_all 1 across a pixel reset with a commit pending",
    "pixel_reset_pending/count": "a commit pending across a pixel reset carries clip_all 1",
    "both_resets/staged": "CONTROL reads 0x04 after both resets with clip_all 1",
    "both_resets/count": "the frame after both resets counts with clip_all 0",
    "commit_sweep/whole": "a commit close to a frame start gives one whole set, clip_all included",
    "commit_sweep/count": "the frame after a commit that its frame start did not take",
    "apb_reset_sweep/whole": "an APB reset close to a frame start gives one whole set, clip_all included",
    "apb_reset_sweep/staged": "CONTROL reads 0x04 after each APB reset of the sweep",
}

# Checks of the new run that repeat revision 2.0's commit and clear logic around the new field
CONTEXT_CHECKS = {
    "commit_state/no_commit", "commit_state/waits", "commit_state/after_pixel_reset",
    "commit_state/pending_across_reset", "commit_state/before_step", "commit_state/after_step",
    "commit_state/after_apb_reset", "commit_timing/must_take", "commit_timing/must_wait",
    "commit_timing/kept_at_apb_reset", "clear_status/start_status", "clear_status/start_clip",
}

CLASS_ANY = "(red == FULL_SCALE || green == FULL_SCALE || blue == FULL_SCALE)"
CLASS_ALL = "(red == FULL_SCALE && green == FULL_SCALE && blue == FULL_SCALE)"
READ_BACK = "read_word[4:0] = {staged_clip_all, staged_clear_status, staged_mask_enable, staged_bayer_order};"
STAGED_LOAD = "      staged_clip_all <= apb_pwdata[4];\n"
STAGED_RESET = "      staged_clip_all <= CLIP_ALL_RESET;\n"
HOLD_LOAD = "      hold_clip_all <= staged_clip_all;\n"
ACTIVE = "  always_ff @(posedge active_clk) begin\n    clip_all <= take && hold_clip_all;\n  end\n"
REQUEST_LABEL = "  // Raise the commit request, drop it at the acknowledge\n"

# Name, change, and the edits as (file, text as patched, mutated text)
MUTANTS = [
    ("clip_all_ignored", "the count takes any colour whatever clip_all is",
     [("clip_counter.sv", "pixel_valid && (clip_all ?", "pixel_valid && (1'b0 ?")]),
    ("clip_all_stuck_on", "the count takes three colours whatever clip_all is",
     [("clip_counter.sv", "pixel_valid && (clip_all ?", "pixel_valid && (1'b1 ?")]),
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
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_all,", "{1'b0,"))]),
    ("read_back_at_bit_5", "the staged bit reads at CONTROL[5]",
     [("register_file.sv", READ_BACK, READ_BACK.replace("[4:0] = {staged_clip_all,", "[5:0] = {staged_clip_all, 1'b0,"))]),
    ("read_back_hold_bit", "CONTROL[4] reads the hold bit",
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_all,", "{hold_clip_all,"))]),
    ("read_back_active_bit", "CONTROL[4] reads the active bit",
     [("register_file.sv", READ_BACK, READ_BACK.replace("{staged_clip_all,", "{clip_all,"))]),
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
     [("register_file.sv", ACTIVE, "  always_ff @(posedge pix_clk) begin\n    clip_all <= hold_clip_all;\n  end\n")]),
    ("active_at_request", "the active bit takes the hold bit when the request arrives, before the frame start",
     [("register_file.sv", ACTIVE,
       "  always_ff @(posedge pix_clk or negedge pix_rst_n) begin\n"
       "    if (!pix_rst_n) clip_all <= 1'b0;\n"
       "    else if (commit_request_seen && !commit_ack) clip_all <= hold_clip_all;\n"
       "  end\n")]),
    ("active_takes_staged", "the active bit takes the staged bit at a take",
     [("register_file.sv", ACTIVE, ACTIVE.replace("take && hold_clip_all", "take && staged_clip_all"))]),
    ("take_left_out", "the active bit takes the hold bit whenever its gate opens, in reset too",
     [("register_file.sv", ACTIVE, ACTIVE.replace("take && hold_clip_all", "hold_clip_all"))]),
    ("active_not_cleared", "the pixel reset leaves the active bit",
     [("register_file.sv", ACTIVE, ACTIVE.replace("take && hold_clip_all", "take ? hold_clip_all : clip_all"))]),
    ("active_cleared_by_apb_reset", "the APB reset clears the active bit",
     [("register_file.sv", ACTIVE,
       "  always_ff @(posedge active_clk or negedge apb_rst_n) begin\n"
       "    if (!apb_rst_n) clip_all <= 1'b0;\n"
       "    else clip_all <= take && hold_clip_all;\n"
       "  end\n")]),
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


def file_list(work, rtl, bench, design):
    sources = [rtl / Path(name).name for name in design["files"]]
    sources += [ROOT / name for name in MODELS]
    sources += [bench / Path(name).name for name in design["bench"]["files"]]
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


def run_all(rtl, bench, work, design, tests, jobs, timeout):
    work.mkdir(parents=True, exist_ok=True)
    command = simulator() + ["-f", str(file_list(work, rtl, bench, design)), "--top", design["bench"]["top"]]
    period = design["clocks"][0]["period_ns"]
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda test: run_one(command, test, period, work / f"{test}.log", timeout), tests))
    if not any(result["started"] for result in results):
        raise SystemExit(f"hand_mutants: no run reached the bench in {work}, see {work / (tests[0] + '.log')}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Run the bench on hand mutants of the white-clip mode.")
    parser.add_argument("--source", type=Path, default=SOURCE, help="patched copy whose rtl is mutated")
    parser.add_argument("--work", type=Path, default=ROOT / "build/eco_metal/hand_mutants")
    parser.add_argument("--only", nargs="*", help="mutant names; none runs no mutant")
    parser.add_argument("--runs", nargs="*", help="run names (default: every run of the design description)")
    parser.add_argument("--jobs", type=int, default=2, help="runs at once")
    parser.add_argument("--timeout", type=float, default=300, help="seconds for each run")
    parser.add_argument("--design-first", action="store_true", help="run the unchanged copy first, which must pass")
    arguments = parser.parse_args()
    design = json.loads(DESIGN.read_text())
    tests = arguments.runs or [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]
    source = arguments.source.resolve()
    work_root = arguments.work.resolve()
    bench_text = (source / "tb/debayer_tb_runs.sv").read_text()
    for check in list(NEW_CHECKS) + sorted(CONTEXT_CHECKS):
        part, name = check.split("/")
        if f'"{check}"' not in bench_text and f"clip_all {check}" not in bench_text and \
                not (name == "count" and f'"{part}"' in bench_text):
            raise SystemExit(f"hand_mutants: the bench has no check {check}")
    selected = [mutant for mutant in MUTANTS if arguments.only is None or mutant[0] in arguments.only]
    unknown_names = sorted(set(arguments.only or []) - {mutant[0] for mutant in MUTANTS})
    if unknown_names:
        raise SystemExit(f"hand_mutants: no mutant named {', '.join(unknown_names)}")
    say(f"{len(selected)} mutants of {source / 'rtl'}, runs {', '.join(tests)}, {arguments.jobs} at once, "
        f"work in {work_root}")

    # Run the copy as patched
    if arguments.design_first:
        work = work_root / "design"
        shutil.rmtree(work, ignore_errors=True)
        results = run_all(source / "rtl", source / "tb", work, design, tests, arguments.jobs, arguments.timeout)
        failed = [result for result in results if result["verdict"] != "BENCH PASS"]
        say(f"unchanged copy: {len(failed)} of {len(tests)} runs fail")
        for result in failed:
            say(f"  {result['test']}: {result['verdict'][:220]}")
        if failed:
            say("FAIL: the unchanged copy must pass every run")
            return 1
    if not selected:
        return 0

    # Mutate, build and run each
    rows = []
    seen = {}
    for name, change, edits in selected:
        work = work_root / name
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(source / "rtl", work / "rtl")
        for file, old, new in edits:
            edit(work / "rtl", file, old, new)
        say(f"{name}: {change}")
        results = run_all(work / "rtl", source / "tb", work, design, tests, arguments.jobs, arguments.timeout)
        failed = [result for result in results if result["verdict"] != "BENCH PASS"]
        checks = set()
        for result in failed:
            say(f"  {result['test']}: {result['misses']} misses, {result['verdict'][:200]}")
            if result["test"] == NEW_RUN:
                checks = result["checks"]
        for check in checks:
            seen.setdefault(check, []).append(name)
        if checks:
            say(f"  {NEW_RUN} checks that fail: {', '.join(sorted(checks))}")
        rows.append((name, [result["test"] for result in failed], sorted(checks)))

    # Summary
    say("results:")
    for name, runs, checks in rows:
        killed = ", ".join(runs) if runs else "SURVIVES"
        say(f"  {name:<28} {killed}")
    survivors = [name for name, runs, _ in rows if not runs]
    missed = [check for check in NEW_CHECKS if check not in seen]
    say(f"{len(rows) - len(survivors)} of {len(rows)} mutants killed; survivors: {', '.join(survivors) or 'none'}")
    say("checks of the new run and the mutants that fail them:")
    for check, text in NEW_CHECKS.items():
        say(f"  {check:<30} {', '.join(seen.get(check, [])) or 'NOT SEEN FAILING'} ({text})")
    for check in sorted(CONTEXT_CHECKS):
        say(f"  {check:<30} {', '.join(seen.get(check, [])) or 'not seen failing'} (revision 2.0's logic)")
    unknown = sorted(set(seen) - set(NEW_CHECKS) - CONTEXT_CHECKS)
    if unknown:
        say(f"checks that failed but are not listed here: {', '.join(unknown)}")
    whole = arguments.only is None and not arguments.runs
    if whole:
        say(f"new checks never seen failing: {', '.join(missed) or 'none'}")
    return 1 if survivors or unknown or (whole and missed) else 0


if __name__ == "__main__":
    sys.exit(main())
