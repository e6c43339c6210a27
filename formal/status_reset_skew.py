#!/usr/bin/env python3
# Status copy at a skewed pixel reset

import argparse
import json
import os
import shlex
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "formal/status_reset_skew_tb.sv"
TOP = "status_reset_skew_tb"


class CheckError(Exception):
    pass


def say(text):
    print(f"status_reset_skew: {text}", flush=True)


def run(arguments, log, work, timeout):
    """Exit code of a command, killed with its children at the time-out."""
    process = subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT, cwd=work, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CheckError(f"simulation timed out after {timeout} s")


def sources(rtl):
    names = json.loads((ROOT / "design.json").read_text())["files"]
    # An earlier release's register file has no revision tie cells, so it takes no tie cell model
    if "sky130_fd_sc_hd__conb_1" not in (rtl / "register_file.sv").read_text():
        names = [name for name in names if Path(name).name != "tie_cell.sv"]
    files = [rtl / Path(name).name for name in names] + sorted((ROOT / "tb/models").glob("*.v")) + [BENCH]
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    return files


def main():
    parser = argparse.ArgumentParser(description="Assert the pixel reset across a STATUS holding register load, with "
                                                 "each counter group's reset net arriving before or after the edge; "
                                                 "every held or copied value must be the old one or zero.")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL to run")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--expect", choices=("whole", "mixed"), default="whole",
                        help="outcome that passes: whole copies (the default), or mixed ones, to show that the "
                             "check sees a design that mixes them")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for the simulation")
    arguments = parser.parse_args()

    try:
        command = os.environ.get("SIM_CMD", "").strip()
        if not command:
            raise CheckError("SIM_CMD is not set (the simulator command that compiles and runs, from tools/tools.mk)")
        rtl = arguments.rtl.resolve()
        files = sources(rtl)
        defines = ["+define+CLIP_PARTIAL"] if "clip_partial" in (rtl / "register_file.sv").read_text() else []
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        file_list = work / "files.f"
        file_list.write_text("".join(f"{line}\n" for line in defines + [str(path) for path in files]))

        # Simulate and collect the bench's lines
        log_path = work / "sim.log"
        say(f"simulating {rtl}{' with clip_partial' if defines else ''}, log in {log_path}")
        with open(log_path, "w") as log:
            returncode = run(shlex.split(command) + ["-f", str(file_list), "--top", TOP], log, work, arguments.timeout)
        lines = log_path.read_text(errors="replace").splitlines()
        marker = f"{TOP}: "
        for line in lines:
            if marker in line:
                say(line[line.index(marker) + len(marker):])
        verdicts = [line[line.index(marker) + len(marker):] for line in lines if marker in line
                    and line[line.index(marker) + len(marker):].startswith(("PASS,", "FAIL,"))]
        if returncode != 0 or len(verdicts) != 1:
            print("\n".join(lines[-20:]))
            raise CheckError(f"no single verdict line, simulator exit {returncode}")
        if "harness faults" in verdicts[0]:
            raise CheckError("the harness did not set up its cases")
        outcome = "whole" if verdicts[0].startswith("PASS,") else "mixed"
    except (CheckError, OSError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1

    if outcome != arguments.expect:
        say(f"FAIL: copies {outcome}, expected {arguments.expect}")
        return 1
    say(f"PASS: copies {outcome}, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
