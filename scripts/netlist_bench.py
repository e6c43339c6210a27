#!/usr/bin/env python3
# Netlist bench runs

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
BENCH_MODELS = ROOT / "tb/models"
MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][\w$]*)", re.M)


class CheckError(Exception):
    pass


def say(text):
    print(f"netlist_bench: {text}", flush=True)


def modules_in(path):
    return set(MODULE.findall(path.read_text(errors="replace")))


def bench_setup():
    """Bench top, bench files, plusarg entries and the pixel clock period from design.json."""
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "pix_clk"]
    if len(periods) != 1:
        raise CheckError("design.json names no single pix_clk clock")
    if not bench["plusargs"]:
        raise CheckError("design.json lists no bench runs")
    return bench["top"], [ROOT / name for name in bench["files"]], bench["plusargs"], periods[0]


def model_sources():
    """Cell library models, then the bench's own models of cells the library lacks."""
    cells = [CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v"]
    for path in cells:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    library = modules_in(cells[1])
    models = sorted(BENCH_MODELS.glob("*.v"))
    if not models:
        raise CheckError(f"no models in {BENCH_MODELS}")
    kept = []
    for path in models:
        # Leave out a bench model of a library cell, because the simulator keeps the last definition
        clashes = sorted(modules_in(path) & library)
        if clashes:
            say(f"leaving out {path.relative_to(ROOT)}: the library's model of {', '.join(clashes)} is used")
        else:
            kept.append(path)
    return cells + kept


def write_file_list(work, netlist, bench_files):
    sources = model_sources() + [netlist] + bench_files
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing {source}")
    file_list = work / "files.f"
    file_list.write_text("+define+FUNCTIONAL\n+define+UNIT_DELAY=\n" + "".join(f"{source}\n" for source in sources))
    return file_list


def run_name(plusarg):
    return plusarg.partition("=")[2] or plusarg.lstrip("+")


class Run:
    def __init__(self, plusarg, log_path):
        self.plusarg = plusarg
        self.name = run_name(plusarg)
        self.log_path = log_path
        self.process = None
        self.log = None
        self.start = None
        self.seconds = None
        self.result = None
        self.detail = ""

    def launch(self, arguments):
        self.log = open(self.log_path, "w")
        self.start = time.monotonic()
        self.process = subprocess.Popen(arguments, stdout=self.log, stderr=subprocess.STDOUT, cwd=ROOT,
                                        start_new_session=True)

    def elapsed(self):
        return time.monotonic() - self.start

    def started_bench(self):
        """True once the bench has printed, so the compile is over."""
        try:
            with open(self.log_path, errors="replace") as log:
                return any(line.startswith("[") and " ns] " in line for line in log)
        except OSError:
            return False

    def stop(self):
        os.killpg(self.process.pid, signal.SIGKILL)
        self.process.wait()

    def finish(self, returncode, timed_out=False):
        self.seconds = self.elapsed()
        self.log.close()
        lines = self.log_path.read_text(errors="replace").splitlines()
        bench_lines = [line for line in lines if line.startswith("BENCH ")]
        misses = sum(" MISS " in line for line in lines)
        if timed_out:
            self.result, self.detail = "FAIL", f"timed out, {misses} checks failed before it"
        elif not bench_lines:
            self.result, self.detail = "FAIL", f"no bench result, simulator exit {returncode}"
            tail = "\n".join(lines[-10:])
            if tail:
                print(tail, flush=True)
        elif bench_lines[-1].strip() != "BENCH PASS":
            self.result, self.detail = "FAIL", bench_lines[-1].strip()
        elif returncode != 0:
            self.result, self.detail = "FAIL", f"BENCH PASS but simulator exit {returncode}"
        else:
            self.result, self.detail = "PASS", "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of design.json on a netlist in the four-state simulator.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, help="work folder (default build/netlist_bench/<netlist folder>)")
    parser.add_argument("--jobs", type=int, default=2, help="runs at once")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each run, compile included")
    parser.add_argument("--run", action="append", default=[], metavar="NAME", help="only this run (repeatable)")
    arguments = parser.parse_args()

    wall_start = time.monotonic()
    try:
        command = os.environ.get("SIM_CMD", "").strip()
        if not command:
            raise CheckError("SIM_CMD is not set (the simulator command that compiles and runs, from tools/tools.mk)")
        if arguments.jobs < 1:
            raise CheckError("--jobs must be at least 1")
        netlist = arguments.netlist.resolve()
        if not netlist.is_file():
            raise CheckError(f"no netlist {arguments.netlist}")

        # Read the runs
        top, bench_files, plusargs, period_ns = bench_setup()
        names = [run_name(plusarg) for plusarg in plusargs]
        unknown = sorted(set(arguments.run) - set(names))
        if unknown:
            raise CheckError(f"no run named {', '.join(unknown)} in design.json")
        selected = [plusarg for plusarg in plusargs if not arguments.run or run_name(plusarg) in arguments.run]

        # Lay out the work folder
        work = (arguments.work or ROOT / "build/netlist_bench" / netlist.parent.name).resolve()
        work.mkdir(parents=True, exist_ok=True)
        file_list = write_file_list(work, netlist, bench_files)
        base = shlex.split(command) + ["-f", str(file_list), "--top", top]

        # Share one compile when tools/tools.mk names the simulator's cache option
        cache_option = os.environ.get("SIM_CACHE_OPT", "").strip()
        if cache_option:
            cache = work / "cache"
            shutil.rmtree(cache, ignore_errors=True)
            base += [cache_option, str(cache)]
            say(f"runs share one compile in {cache}")
        else:
            say("SIM_CACHE_OPT is not set, so every run compiles on its own")
    except (CheckError, OSError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1

    say(f"{netlist}: {len(selected)} runs, {arguments.jobs} at once, time-out {arguments.timeout:.0f} s each, logs in {work}")
    waiting = [Run(plusarg, work / f"{run_name(plusarg)}.log") for plusarg in selected]
    running = []
    done = []
    compiled = not cache_option
    try:
        while waiting or running:
            # Start runs, only the first until its compile is over
            while waiting and len(running) < (arguments.jobs if compiled else 1):
                run = waiting.pop(0)
                run.launch(base + [run.plusarg, f"+period_ns={period_ns}"])
                running.append(run)
                say(f"{run.name}: started")
            time.sleep(1)

            if not compiled and running and running[0].started_bench():
                compiled = True
                say(f"compile done after {running[0].elapsed():.0f} s")

            # Collect finished and late runs
            for run in list(running):
                returncode = run.process.poll()
                if returncode is None and run.elapsed() > arguments.timeout:
                    run.stop()
                    run.finish(None, timed_out=True)
                elif returncode is not None:
                    run.finish(returncode)
                else:
                    continue
                running.remove(run)
                done.append(run)
                say(f"{run.name}: {run.result} in {run.seconds:.0f} s ({run.detail})")
                if not compiled and not run.started_bench():
                    # Skip the rest after a failed compile, because each would fail the same way
                    for skipped in waiting:
                        skipped.result, skipped.seconds = "FAIL", 0.0
                        skipped.detail = f"not run, because {run.name} never reached the bench"
                        say(f"{skipped.name}: {skipped.result} ({skipped.detail})")
                    done.extend(waiting)
                    waiting = []
                compiled = True
    except KeyboardInterrupt:
        for run in running:
            run.stop()
        say("FAIL: interrupted")
        return 1

    # Summarize
    wall = time.monotonic() - wall_start
    say("results:")
    for run in sorted(done, key=lambda item: names.index(item.name)):
        say(f"  {run.name:<13} {run.result}  {run.seconds:7.0f} s  {run.detail}")
    failed = [run.name for run in done if run.result != "PASS"]
    left_out = len(plusargs) - len(selected)
    note = f", {left_out} of {len(plusargs)} runs not selected" if left_out else ""
    if failed:
        say(f"FAIL: {len(failed)} of {len(done)} runs failed ({', '.join(failed)}){note}, wall time {wall:.0f} s")
        return 1
    say(f"PASS: all {len(done)} runs ended with BENCH PASS{note}, wall time {wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
