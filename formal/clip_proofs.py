#!/usr/bin/env python3
# Saturation proof of the clipped-pixel counter

import argparse
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutant_proofs  # noqa: E402
from mutant_proofs import FORMAL, ProofError, expect, read_command, run_sby  # noqa: E402

SATURATING = "(clipped && count != COUNT_LIMIT)"
WRAPPING = "clipped"


def say(text):
    print(f"clip_proofs: {text}", flush=True)


mutant_proofs.say = say


def prove(work, name, source, wanted, results, timeout):
    sources = [source, FORMAL / "clip_counter_saturation.sv"]
    status = run_sby(work, name, ["mode prove", "depth 4"], "smtbmc yices",
                     [read_command("clip_counter", sources), "prep -top clip_counter", "async2sync",
                      "setundef -undriven -anyseq", "opt_clean"], timeout)
    expect(name, status, wanted, results)


def main():
    parser = argparse.ArgumentParser(description="Prove that the clipped-pixel counter holds at 0xFFFFF.")
    parser.add_argument("--rtl", type=Path, required=True, help="folder of the patched RTL")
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
        source = arguments.rtl.resolve() / "clip_counter.sv"
        if not source.is_file():
            raise ProofError(f"missing {source}")
        say(f"counter from {source}, work in {work}")

        # Prove the counter as written
        prove(work, "clip_saturation", source, "PASS", results, arguments.timeout)

        # Show that the proof sees a counter that wraps instead of holding
        text = source.read_text()
        if text.count(SATURATING) != 1:
            raise ProofError(f"{source} no longer holds exactly one '{SATURATING}'")
        mutant = work / "clip_counter_wrapping.sv"
        mutant.write_text(text.replace(SATURATING, WRAPPING))
        prove(work, "clip_saturation_wrapping", mutant, "FAIL", results, arguments.timeout)
    except (ProofError, OSError) as error:
        say(f"FAIL: {error}")
        results.append(False)

    passed = sum(results)
    print(f"clip_proofs: {passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
