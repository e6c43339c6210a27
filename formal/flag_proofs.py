#!/usr/bin/env python3
# Output flags in a pixel reset

import argparse
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutant_proofs  # noqa: E402
from mutant_proofs import CELL_MODEL, FORMAL, ProofError, expect, read_command, run_sby  # noqa: E402

# A pipeline whose reset leaves it at the first output pixel of a frame's first output row
LINE_RESETS = ("line_clock <= IDLE_CLOCK;", "line_number <= 13'd0;")
BAD_LINE_RESETS = ("line_clock <= 10'(FIRST_LOAD);", "line_number <= 13'(OUTPUT_ROW_LAG);")


def say(text):
    print(f"flag_proofs: {text}", flush=True)


mutant_proofs.say = say


def prove(work, name, rtl, source, wanted, results, timeout):
    sources = [rtl / "debayer_pkg.sv", source, rtl / "clock_gate.sv", CELL_MODEL, FORMAL / "flag_reset.sv"]
    status = run_sby(work, name, ["mode prove", "depth 4", "multiclock on"], "smtbmc yices",
                     [read_command("reconstruction", sources), "prep -top reconstruction",
                      "setundef -undriven -anyseq", "opt_clean"], timeout)
    expect(name, status, wanted, results)


def main():
    parser = argparse.ArgumentParser(description="Prove that the output flags load zero in a pixel reset.")
    parser.add_argument("--rtl", type=Path, required=True, help="folder of the RTL")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=float, default=600, help="seconds for each proof")
    arguments = parser.parse_args()

    results = []
    try:
        for tool in ("yosys", "sby", "yices-smt2"):
            if shutil.which(tool) is None:
                raise ProofError(f"{tool} is not on PATH")
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        rtl = arguments.rtl.resolve()
        source = rtl / "reconstruction.sv"
        if not source.is_file():
            raise ProofError(f"missing {source}")
        say(f"reconstruction from {source}, work in {work}")

        # Prove the flags as written
        prove(work, "flag_reset", rtl, source, "PASS", results, arguments.timeout)

        # Show that the proof sees a pipeline whose reset leaves a flag term high
        text = source.read_text()
        for good, bad in zip(LINE_RESETS, BAD_LINE_RESETS):
            if text.count(good) != 1:
                raise ProofError(f"{source} no longer holds exactly one '{good}'")
            text = text.replace(good, bad)
        mutant = work / "reconstruction_bad_reset.sv"
        mutant.write_text(text)
        prove(work, "flag_reset_bad_reset", rtl, mutant, "FAIL", results, arguments.timeout)
    except (ProofError, OSError) as error:
        say(f"FAIL: {error}")
        results.append(False)

    passed = sum(results)
    print(f"flag_proofs: {passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
