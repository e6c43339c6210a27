#!/usr/bin/env python3
# Commit handshake proofs

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutant_proofs  # noqa: E402
from mutant_proofs import ProofError, read_command, run_sby  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"
CELL_MODEL = ROOT / "tb/models/sky130_fd_sc_hd__sdlclkp_2.v"
PENDING = "assign pending = commit_request || commit_ack_seen || commit_ack_late;"
HELD = "assign pixel_reset_held = pixel_reset_seen || (|pixel_reset_late);"
RERAISE = ("      end else if (pixel_reset_held && pending && restored) begin\n        commit_request <= 1'b1;\n"
           "      end else if (commit_ack_seen) begin\n        commit_request <= 1'b0;\n")
MUTANTS = {
    "pending_without_late": (PENDING, "assign pending = commit_request || commit_ack_seen;"),
    "held_without_late": (HELD, "assign pixel_reset_held = pixel_reset_seen;"),
    "held_one_late": (HELD, "assign pixel_reset_held = pixel_reset_seen || pixel_reset_late[0];"),
    "ack_before_reraise": (RERAISE, "      end else if (commit_ack_seen) begin\n        commit_request <= 1'b0;\n"
                                    "      end else if (pixel_reset_held && pending && restored) begin\n"
                                    "        commit_request <= 1'b1;\n"),
}


def say(text):
    print(f"handshake_proofs: {text}", flush=True)


def expect(name, status, wanted, results):
    ok = status == wanted
    results.append(ok)
    say(f"{name}: {status}, {'as expected' if ok else 'expected ' + wanted}")


def register_file(rtl, work, name):
    """The register file as written, or with one mutant's edit."""
    source = rtl / "register_file.sv"
    if name == "design":
        return source
    old, new = MUTANTS[name]
    text = source.read_text()
    if text.count(old) != 1:
        raise ProofError(f"{source} no longer holds exactly one line of the mutant {name}")
    path = work / f"register_file_{name}.sv"
    path.write_text(text.replace(old, new))
    return path


def main():
    parser = argparse.ArgumentParser(description="Prove the commit handshake through a pixel reset")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    rtl = Path(arguments.rtl).resolve()
    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    mutant_proofs.say = say
    say(f"RTL from {rtl}, work in {work}")

    # The design must keep and take each commit once; each mutant must break one of the two
    results = []
    try:
        for name, wanted in [("design", "PASS")] + [(name, "FAIL") for name in MUTANTS]:
            sources = [rtl / "clock_gate.sv", rtl / "reset_sync.sv", FORMAL / "sync_cell_late.sv", rtl / "tie_cell.sv",
                       register_file(rtl, work, name), CELL_MODEL, FORMAL / "commit_reset.sv"]
            status = run_sby(work, f"handshake_{name}", ["mode prove", "multiclock on"], "abc pdr",
                             [read_command("commit_reset_top", sources), "prep -top commit_reset_top", "flatten",
                              "setundef -undriven -anyseq", "setundef -init -zero", "opt_clean"],
                             arguments.timeout)
            expect(f"handshake_{name}", status, wanted, results)
    except ProofError as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    passed = sum(results)
    say(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
