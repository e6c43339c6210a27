#!/usr/bin/env python3
# Hand mutants of the clipped-pixel count, run against the patched testbench

import argparse
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SOURCE = ROOT / "build/eco_clip/src"
DESIGN = ROOT / "designs/debayer_engine_clip.json"
MODELS = ["tb/models/sky130_fd_sc_hd__sdlclkp_2.v", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
          "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Name, file, text as patched, mutated text
MUTANTS = [
    ("no_saturation", "clip_counter.sv",
     "(clipped && count != COUNT_LIMIT) ? count + 20'd1", "clipped ? count + 20'd1"),
    ("last_pixel_left_out", "clip_counter.sv",
     "clip_count <= frame_total;", "clip_count <= count;"),
    ("one_colour_only", "clip_counter.sv",
     "(red == FULL_SCALE || green == FULL_SCALE || blue == FULL_SCALE)", "(red == FULL_SCALE)"),
    ("counts_without_valid", "clip_counter.sv",
     "assign clipped = pixel_valid\n", "assign clipped = 1'b1\n"),
    ("count_not_captured", "clip_counter.sv",
     "      count <= frame_total;\n", "      count <= frame_total;\n      clip_count <= frame_total;\n"),
    ("running_count_not_reset", "clip_counter.sv",
     "    if (!rst_n) begin\n      count <= '0;\n", "    if (!rst_n) begin\n"),
    ("fields_not_reset", "clip_counter.sv",
     "      count <= '0;\n      clip_count <= '0;\n      clip_frame <= '0;\n", "      count <= '0;\n"),
    ("clear_not_clearing", "clip_counter.sv",
     "      if (clear_status) begin", "      if (1'b0) begin"),
    ("clear_count_only", "clip_counter.sv",
     "        clip_count <= '0;\n        clip_frame <= '0;\n      end", "        clip_count <= '0;\n      end"),
    ("tag_wrong_bits", "debayer_engine.sv",
     ".frame_number (frame_count[3:0]),", ".frame_number (frame_count[4:1]),"),
    ("tag_every_clock", "clip_counter.sv",
     "      count <= frame_total;\n", "      count <= frame_total;\n      clip_frame <= frame_number;\n"),
    ("count_one_clock_late", "register_file.sv",
     "status_hold <= {clip_frame, clip_count,", "status_hold <= {clip_frame, late_count,"),
    ("tag_from_older_copy", "register_file.sv",
     "        read_word[27:24] = status_copy[42:39];", "        read_word[27:24] = older_frame;"),
    ("pslverr_missing_on_write", "register_file.sv",
     "      STATUS_WORD,\n      CLIP_WORD: access_error = apb_pwrite;",
     "      STATUS_WORD: access_error = apb_pwrite;\n      CLIP_WORD: access_error = 1'b0;"),
    ("wrong_address", "register_file.sv",
     "CLIP_WORD = 10'd6;", "CLIP_WORD = 10'd7;"),
    ("tag_bits_shifted", "register_file.sv",
     "        read_word[27:24] = status_copy[42:39];", "        read_word[23:20] = status_copy[42:39];"),
    ("copy_not_reset", "register_file.sv",
     "    if (!apb_rst_n) begin\n      status_copy <= '0;\n    end else", "    if (1'b0) begin\n    end else"),
]

# Further edits that a mutant needs beside its main one
EXTRA = {
    "count_one_clock_late": [("register_file.sv", "  logic [42:0] status_hold;\n",
                              "  logic [42:0] status_hold;\n  logic [19:0] late_count;\n"
                              "  always_ff @(posedge pix_clk) late_count <= clip_count;\n")],
    "tag_from_older_copy": [("register_file.sv", "  logic [42:0] status_copy;\n",
                             "  logic [42:0] status_copy;\n  logic [3:0]  older_frame;\n"
                             "  always_ff @(posedge apb_clk) if (status_turn && status_primed) "
                             "older_frame <= status_copy[42:39];\n")],
}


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
                       cwd=ROOT, timeout=300)
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("BENCH ")]
    return lines[-1] if lines else "BENCH FAIL no verdict"


def main():
    parser = argparse.ArgumentParser(description="Build and run each hand mutant of the clipped-pixel count.")
    parser.add_argument("--work", type=Path, default=ROOT / "build/eco_clip/hand_mutants")
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    design = json.loads(DESIGN.read_text())
    tests = [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]
    survivors = []
    for name, file, old, new in MUTANTS:
        if arguments.only and name not in arguments.only:
            continue
        work = arguments.work / name
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(SOURCE, work / "src")
        rtl = work / "src/rtl"
        for extra_file, extra_old, extra_new in EXTRA.get(name, []):
            edit(rtl, extra_file, extra_old, extra_new)
        edit(rtl, file, old, new)
        files = [str(rtl / Path(path).name) for path in design["files"]]
        files += [str(ROOT / path) for path in MODELS]
        files += [str(work / "src/tb" / Path(path).name) for path in design["bench"]["files"]]
        build = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "--top-module", "debayer_engine_tb", "-Mdir", str(work / "obj"), "-o", "sim", *files]
        with open(work / "build.log", "w") as output:
            if subprocess.run(build, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode != 0:
                raise SystemExit(f"hand_mutants: {name} did not build, see {work / 'build.log'}")
        with ThreadPoolExecutor(arguments.jobs) as pool:
            verdicts = list(pool.map(lambda test: run_one(work / "obj/sim", test, work / f"{test}.log"), tests))
        failed = [(test, verdict) for test, verdict in zip(tests, verdicts) if verdict != "BENCH PASS"]
        say(f"{name}: {len(failed)} of {len(tests)} runs fail")
        for test, verdict in failed:
            say(f"  {test}: {verdict[:220]}")
        if not failed:
            survivors.append(name)
    print(f"hand_mutants: {len(survivors)} survivors{': ' + ', '.join(survivors) if survivors else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
