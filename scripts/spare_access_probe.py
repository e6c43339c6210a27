#!/usr/bin/env python3
"""Spare access probe over every group of a routed DEF."""
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

STAGE = "spare_access_probe"
ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(description="Route each spare group's open outputs and tied inputs alone, and each "
                                             "revision tie cell's free output with its load, every other net held, "
                                             "and fail on any pin without an access point.")
parser.add_argument("def_file")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", required=True)
parser.add_argument("--sram-lef", action="append", default=[], help="SRAM abstract, repeated")
parser.add_argument("--router", required=True, help="command that runs a Tcl script on the router")
parser.add_argument("--work", required=True, help="folder for the sessions' logs")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--only", action="append", default=[], metavar="SESSION",
                    help="probe only this spare group (spare_gNN) or revision tie cell (revision_minor_N), repeated")
parser.add_argument("--expect-missing", action="append", default=[], metavar="INSTANCE/PIN",
                    help="pass only when this pin is reported without an access point, repeated")
parser.add_argument("--expect-error", action="append", default=[], metavar="SESSION:PATTERN",
                    help="pass only when this session stops with an error that matches the pattern, repeated")
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)

# List the spare groups and the revision tie cells from the DEF's components
groups = set()
ties = set()
in_components = False
with open(arguments.def_file) as source:
    for line in source:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*-\s+(spare_g\d+)_", line)
            if found:
                groups.add(found.group(1))
            found = re.match(r"\s*-\s+u_register_file\.g_revision_minor\\?\[(\d+)\\?\]\.u_tie\s", line)
            if found:
                ties.add(int(found.group(1)))
if not groups:
    sys.exit(f"{STAGE}: ERROR no spare groups in {arguments.def_file}")
if arguments.only:
    known = groups | {f"revision_minor_{index}" for index in ties}
    unknown = sorted(set(arguments.only) - known)
    if unknown:
        sys.exit(f"{STAGE}: ERROR no spare group or revision tie cell {' '.join(unknown)} in {arguments.def_file}")
    groups &= set(arguments.only)
sessions = sorted(groups) + [f"{group}_inputs" for group in sorted(groups)]
print(f"{STAGE}: {len(groups)} groups of {arguments.def_file}, each probed for its open outputs with its tie "
      f"wires held and for its tied inputs with them cut", flush=True)

# The eight revision tie cells stand in every layout from revision 3.0 on; some but not all is an error
tie_error = None
if arguments.only:
    chosen = sorted(index for index in ties if f"revision_minor_{index}" in arguments.only)
    print(f"{STAGE}: only the sessions asked for, revision tie cells {chosen or 'none'}", flush=True)
    sessions += [f"revision_minor_{index}" for index in chosen]
elif not ties:
    print(f"{STAGE}: no revision tie cell u_register_file.g_revision_minor[0..7].u_tie in the DEF, so none is probed",
          flush=True)
elif ties != set(range(8)):
    tie_error = f"revision tie cells {sorted(ties)} in the DEF, eight (0 to 7) expected"
    print(f"{STAGE}: ERROR {tie_error}", flush=True)
else:
    print(f"{STAGE}: 8 revision tie cells, each probed with its load moved to its free output (LO to HI, or back "
          f"where a fix took HI)", flush=True)
    sessions += [f"revision_minor_{index}" for index in sorted(ties)]


# Run one session and read its log. The router names each pin without an access point on a
# line of its own and gives their count in the message that stops the route; a count that differs
# from the names found is an unparsed log and fails.
def probe(session):
    print(f"{STAGE}: {session} started", flush=True)
    log = work / f"{session}.log"
    environment = dict(os.environ, SESSION=session, DEF_IN=str(Path(arguments.def_file).resolve()),
                       TECH_LEF=arguments.tech_lef, CELL_LEF=arguments.cell_lef,
                       SRAM_LEFS=" ".join(arguments.sram_lef), DRC_REPORT=str(work / f"{session}_drc.rpt"))
    command = shlex.split(arguments.router) + [str(ROOT / "flow" / "access_probe.tcl")]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    probed = re.search(rf"^{STAGE}: {session} probes (.*)$", text, re.MULTILINE)
    probed = len(probed.group(1).split()) if probed else 0
    if f"{STAGE}: {session} every pin has an access point" in text:
        routed = re.search(rf"{STAGE}: {session} probe net routed with (\d+) router violations", text)
        if status != 0 or not routed:
            return session, None, f"the probe net was not routed, see {log}", probed
        return session, [], int(routed.group(1)), probed
    names = sorted(set(re.findall(r"DRT-007[34]\] No access point for (\S+)/(\S+) \(", text)))
    count = re.search(r"DRT-0073\].*?(\d+) pins have none", text)
    if not count:
        stopped = re.search(rf"^Error: .*?({STAGE}: .*)$", text, re.MULTILINE)
        reason = f" ({stopped.group(1)})" if stopped else ""
        return session, None, f"the session stopped without a pin access report{reason}, see {log}", probed
    if int(count.group(1)) != len(names):
        return session, None, f"{count.group(1)} pins without access but {len(names)} named, see {log}", probed
    return session, [f"{inst}/{pin}" for inst, pin in names], None, probed


# Sessions that decide nothing are failures; router violations on a probe net whose pins all have access
# points are listed apart
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(probe, sessions))

# Report each session
missing = 0
failed = 0
probed_pins = 0
reported = set()
stopped = {}
for session, pins, problem, probed in results:
    probed_pins += probed
    if isinstance(problem, str):
        print(f"{STAGE}: {session} ERROR {problem}")
        failed += 1
        stopped[session] = problem
    elif pins:
        print(f"{STAGE}: {session} {len(pins)} without access: {' '.join(pins)}")
        missing += len(pins)
        reported.update(pins)
    elif problem:
        print(f"{STAGE}: {session} every pin has an access point; the probe net kept {problem} router violations")
    else:
        print(f"{STAGE}: {session} every pin reached")
short = sum(1 for session, pins, problem, probed in results if pins)
print(f"{STAGE}: {probed_pins} pins probed in {len(sessions)} sessions, {missing} pins in {short} sessions without an "
      f"access point, {failed} sessions failed")
if tie_error:
    print(f"{STAGE}: ERROR {tie_error}")

# Check a layout spoilt on purpose: the named pins and sessions must be reported, and no other session may fail
if arguments.expect_missing or arguments.expect_error:
    errors = dict(expected.split(":", 1) for expected in arguments.expect_error)
    absent = [pin for pin in arguments.expect_missing if pin not in reported]
    absent += [f"{session} ({pattern})" for session, pattern in errors.items()
               if not re.search(pattern, stopped.get(session, ""))]
    others = sorted(reported - set(arguments.expect_missing))
    if others:
        print(f"{STAGE}: also without access, beside the pins expected: {' '.join(others)}")
    unexpected = sorted(set(stopped) - set(errors))
    if absent or unexpected or tie_error:
        print(f"{STAGE}: FAIL expected but not reported: {' '.join(absent) or 'none'}, "
              f"sessions failed unexpectedly: {' '.join(unexpected) or 'none'}")
        sys.exit(1)
    print(f"{STAGE}: PASS reported as expected: {' '.join(arguments.expect_missing + list(errors))}")
    sys.exit(0)
sys.exit(1 if missing or failed or tie_error else 0)
