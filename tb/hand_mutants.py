#!/usr/bin/env python3
# Hand mutants of the white-clip mode and REVISION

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
CHECK_NAME = re.compile(r"\b((?:clip_all|revision) [a-z_]+/[a-z_]+)")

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
    "revision reset/value": "REVISION reads 0x0300 after both resets",
    "revision address/bits": "REVISION read at 0x01D and 0x01F",
    "revision write/pslverr": "writes to REVISION complete with pslverr",
    "revision write/no_effect": "writes to REVISION leave it and every other register",
    "revision mid_frame/read": "REVISION read while a frame runs",
    "revision pending/read": "REVISION read with a commit pending",
    "revision pixel_reset/during": "REVISION read while the pixel reset is asserted",
    "revision pixel_reset/after": "REVISION read after the pixel reset",
    "revision apb_reset/first_access": "REVISION in the access stretched to pready after an APB reset",
    "revision apb_reset/after": "REVISION read after an APB reset in mid-frame",
}

# Checks that repeat revision 2.0's commit and clear logic around the new field
CONTEXT_CHECKS = {
    "clip_all commit_state/no_commit", "clip_all commit_state/waits", "clip_all commit_state/after_pixel_reset",
    "clip_all commit_state/pending_across_reset", "clip_all commit_state/before_step",
    "clip_all commit_state/after_step", "clip_all commit_state/after_apb_reset", "clip_all commit_timing/must_take",
    "clip_all commit_timing/must_wait", "clip_all commit_timing/kept_at_apb_reset",
    "clip_all clear_status/start_status", "clip_all clear_status/start_clip",
}

CLASS_ANY = "(red == FULL_SCALE || green == FULL_SCALE || blue == FULL_SCALE)"
CLASS_ALL = "(red == FULL_SCALE && green == FULL_SCALE && blue == FULL_SCALE)"
READ_BACK = "read_word[4:0] = {staged_clip_all, staged_clear_status, staged_mask_enable, staged_bayer_order};"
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


def active_flop(text):
    # Take the active bit out of the active bank into a flop of its own
    return [("register_file.sv", ACTIVE_RESET, ""), ("register_file.sv", ACTIVE_LOAD, ""),
            ("register_file.sv", STATUS_LABEL, text + "\n" + STATUS_LABEL)]


# Name, change, and the edits as (file, text in rtl/, mutated text)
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
    ("major_wrong", "major reads 2",
     [("register_file.sv", "REVISION_MAJOR = 8'd3;", "REVISION_MAJOR = 8'd2;")]),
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
    sources += [ROOT / name for name in MODELS]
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
    shutil.copytree(ROOT / "rtl", work / "rtl")
    for file, old, new in edits:
        edit(work / "rtl", file, old, new)
    return work


def main():
    parser = argparse.ArgumentParser(description="Run the bench on hand mutants of the white-clip mode and REVISION.")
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
        if f'"{name}"' not in bench_text and check not in bench_text and \
                not (prefix == "clip_all" and name.endswith("/count") and f'"{part}"' in bench_text):
            raise SystemExit(f"hand_mutants: the bench has no check {check}")

    selected = [mutant for mutant in MUTANTS if arguments.only is None or mutant[0] in arguments.only]
    unknown_names = sorted(set(arguments.only or []) - {mutant[0] for mutant in MUTANTS})
    if unknown_names:
        raise SystemExit(f"hand_mutants: no mutant named {', '.join(unknown_names)}")
    say(f"{len(selected)} mutants of rtl/, runs {', '.join(tests)}, {arguments.jobs} simulations at once, "
        f"work in {work_root}")

    # Apply every edit first, so that a stale mutant stops the check before any simulation
    works = {name: mutate(name, edits, work_root) for name, _change, edits in selected}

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
