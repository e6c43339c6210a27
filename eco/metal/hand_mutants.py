#!/usr/bin/env python3
# Hand mutants of the cut-short flag, run against the patched testbench

import argparse
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SOURCE = ROOT / "build/eco_metal/src"
DESIGN = ROOT / "designs/debayer_engine_metal.json"
MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_2.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
          "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Frames of more than 4092 rows take minutes, so only the mutant that needs them runs them
LONG_TEST = "clip_over_height"

FLAG_LOAD = """    if (accept) begin
      frame_cut_short <= early_end_event || height_event;
    end else if (early_end_event || height_event) begin
      frame_cut_short <= 1'b1;
    end
"""

# Name, file, text as patched, mutated text
MUTANTS = [
    ("no_set_on_early_end", "frame_control.sv",
     "  assign early_end_event = (accept || mode == MODE_FRAME) && in_columns\n",
     "  assign early_end_event = 1'b0 && in_columns\n"),
    ("no_set_on_height_error", "frame_control.sv",
     FLAG_LOAD, FLAG_LOAD.replace(" || height_event", "")),
    ("no_set_over_height", "frame_control.sv",
     FLAG_LOAD, FLAG_LOAD.replace(" || height_event", " || (height_event && flush_start)")),
    ("set_outside_frame", "frame_control.sv",
     "  assign early_end_event = (accept || mode == MODE_FRAME) && in_columns\n",
     "  assign early_end_event = in_columns\n"),
    ("set_in_line_guard", "frame_control.sv",
     "  assign early_end_event = (accept || mode == MODE_FRAME) && in_columns\n",
     "  assign early_end_event = (accept || mode == MODE_FRAME)\n"),
    ("set_on_frame_error", "frame_control.sv",
     FLAG_LOAD, FLAG_LOAD.replace("early_end_event ||", "frame_event ||")),
    ("set_on_last_column", "frame_control.sv",
     "&& port_valid && port_frame_end && !last_column;", "&& port_valid && port_frame_end;"),
    ("set_without_valid", "frame_control.sv",
     "&& port_valid && port_frame_end && !last_column;", "&& port_frame_end && !last_column;"),
    ("not_cleared_at_frame_start", "frame_control.sv",
     FLAG_LOAD, FLAG_LOAD.replace("    if (accept) begin\n      frame_cut_short <= early_end_event || height_event;\n"
                                  "    end else if", "    if")),
    ("loaded_at_dropped_start", "frame_control.sv",
     FLAG_LOAD, FLAG_LOAD.replace("if (accept)", "if (line_start && port_frame_start)")),
    ("not_captured_at_last_pixel", "clip_counter.sv",
     "    end else if (last_pixel) begin\n      clip_partial <= frame_cut_short;",
     "    end else if (1'b1) begin\n      clip_partial <= frame_cut_short;"),
    ("never_captured", "clip_counter.sv",
     "      clip_partial <= frame_cut_short;", "      clip_partial <= 1'b0;"),
    ("captured_one_clock_late", "clip_counter.sv",
     "    end else if (last_pixel) begin\n      clip_partial <= frame_cut_short;",
     "    end else if (late_last_pixel) begin\n      clip_partial <= frame_cut_short;"),
    ("clear_status_ignored", "clip_counter.sv",
     "    end else if (clear_status) begin\n      clip_partial <= 1'b0;",
     "    end else if (1'b0) begin\n      clip_partial <= 1'b0;"),
    ("reset_ignored", "clip_counter.sv",
     "    if (!rst_n) begin\n      clip_partial <= 1'b0;\n    end else if (last_pixel)",
     "    if (1'b0) begin\n      clip_partial <= 1'b0;\n    end else if (last_pixel)"),
    ("reset_ignored_unmasked", "clip_counter.sv",
     "    if (!rst_n) begin\n      clip_partial <= 1'b0;\n    end else if (last_pixel)",
     "    if (1'b0) begin\n      clip_partial <= 1'b0;\n    end else if (last_pixel)"),
    ("hold_takes_running_flag", "debayer_engine.sv",
     "    .clip_partial    (clip_partial),", "    .clip_partial    (frame_cut_short),"),
    ("copy_not_primed_cleared", "register_file.sv",
     "    if (!status_primed) begin\n      clip_partial_copy <= 1'b0;",
     "    if (1'b0) begin\n      clip_partial_copy <= 1'b0;"),
    ("copy_on_unprimed_turn", "register_file.sv",
     "    end else if (status_turn) begin\n      clip_partial_copy <= status_hold[43];",
     "    end\n    if (status_turn) begin\n      clip_partial_copy <= status_hold[43];"),
    ("copy_every_clock", "register_file.sv",
     "    end else if (status_turn) begin\n      clip_partial_copy <= status_hold[43];",
     "    end else begin\n      clip_partial_copy <= status_hold[43];"),
    ("copy_from_wrong_hold_bit", "register_file.sv",
     "      clip_partial_copy <= status_hold[43];", "      clip_partial_copy <= status_hold[42];"),
    ("wrong_read_bit", "register_file.sv",
     "        read_word[28] = clip_partial_copy;", "        read_word[29] = clip_partial_copy;"),
]

# Further edits that a mutant needs beside its main one
EXTRA = {
    "reset_ignored_unmasked": [("register_file.sv", "{clip_partial && pix_rst_n, clip_frame,", "{clip_partial, clip_frame,")],
    "captured_one_clock_late": [("clip_counter.sv", "  logic        last_pixel;\n",
                                 "  logic        last_pixel;\n  logic        late_last_pixel;\n"
                                 "  always_ff @(posedge clk) late_last_pixel <= last_pixel;\n")],
}

# Mutants that also run the long test
LONG = {"no_set_over_height"}


def say(text):
    print(f"hand_mutants: {text}", flush=True)


def edit(folder, file, old, new):
    path = folder / file
    text = path.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"hand_mutants: {file} does not hold exactly one {old!r}")
    path.write_text(text.replace(old, new))


def run_one(binary, test, log):
    with open(log, "w") as output:
        subprocess.run([str(binary), f"+test={test}", "+period_ns=12.121"], stdout=output, stderr=subprocess.STDOUT,
                       cwd=ROOT, timeout=900)
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("BENCH ")]
    return lines[-1] if lines else "BENCH FAIL no verdict"


def build(source, work, design, jobs, label):
    rtl = source / "rtl"
    files = [str(rtl / Path(path).name) for path in design["files"]]
    files += [str(ROOT / path) for path in MODELS]
    files += [str(source / "tb" / Path(path).name) for path in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "debayer_engine_tb", "-Mdir", str(work / "obj"), "-o", "sim", *files]
    with open(work / "build.log", "w") as output:
        if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode != 0:
            raise SystemExit(f"hand_mutants: {label} did not build, see {work / 'build.log'}")
    return work / "obj/sim"


def run_all(binary, work, tests, jobs):
    with ThreadPoolExecutor(jobs) as pool:
        verdicts = list(pool.map(lambda test: run_one(binary, test, work / f"{test}.log"), tests))
    return [(test, verdict) for test, verdict in zip(tests, verdicts) if verdict != "BENCH PASS"]


def main():
    parser = argparse.ArgumentParser(description="Build and run each hand mutant of the cut-short flag.")
    parser.add_argument("--source", type=Path, default=SOURCE, help="patched copy of rtl, tb and formal")
    parser.add_argument("--work", type=Path, default=ROOT / "build/eco_metal/hand_mutants")
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design-first", action="store_true", help="run the unchanged copy first, which must pass")
    arguments = parser.parse_args()
    design = json.loads(DESIGN.read_text())
    tests = [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]
    source = arguments.source.resolve()

    # Run the copy as patched, with the long test
    if arguments.design_first:
        work = arguments.work / "design"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        binary = build(source, work, design, arguments.jobs, "the unchanged copy")
        failed = run_all(binary, work, tests + [LONG_TEST], arguments.jobs)
        say(f"unchanged copy: {len(failed)} of {len(tests) + 1} runs fail")
        for test, verdict in failed:
            say(f"  {test}: {verdict[:220]}")
        if failed:
            say("FAIL: the unchanged copy must pass every run")
            return 1

    survivors = []
    for name, file, old, new in MUTANTS:
        if arguments.only and name not in arguments.only:
            continue
        work = arguments.work / name
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(source, work / "src")
        rtl = work / "src/rtl"
        for extra_file, extra_old, extra_new in EXTRA.get(name, []):
            edit(rtl, extra_file, extra_old, extra_new)
        edit(rtl, file, old, new)
        binary = build(work / "src", work, design, arguments.jobs, name)
        runs = tests + ([LONG_TEST] if name in LONG else [])
        failed = run_all(binary, work, runs, arguments.jobs)
        say(f"{name}: {len(failed)} of {len(runs)} runs fail")
        for test, verdict in failed:
            say(f"  {test}: {verdict[:220]}")
        if not failed:
            survivors.append(name)
    print(f"hand_mutants: {len(survivors)} survivors{': ' + ', '.join(survivors) if survivors else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
