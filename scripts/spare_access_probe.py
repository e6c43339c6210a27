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
                                             "revision tie cell's HI output with its load, every other net held, "
                                             "and fail on any pin without an access point.")
parser.add_argument("def_file")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", required=True)
parser.add_argument("--sram-lef", action="append", default=[], help="SRAM abstract, repeated")
parser.add_argument("--router", required=True, help="command that runs a Tcl script on the router")
parser.add_argument("--work", required=True, help="folder for the sessions' logs")
parser.add_argument("--jobs", type=int, default=2)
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
sessions = sorted(groups) + [f"{group}_inputs" for group in sorted(groups)]
print(f"{STAGE}: {len(groups)} groups in {arguments.def_file}, each probed for its open outputs with its tie "
      f"wires held and for its tied inputs with them cut", flush=True)

# The eight revision tie cells stand in every layout from revision 3.0 on; some but not all is an error
tie_error = None
if not ties:
    print(f"{STAGE}: no revision tie cell u_register_file.g_revision_minor[0..7].u_tie in the DEF, so none is probed",
          flush=True)
elif ties != set(range(8)):
    tie_error = f"revision tie cells {sorted(ties)} in the DEF, eight (0 to 7) expected"
    print(f"{STAGE}: ERROR {tie_error}", flush=True)
else:
    print(f"{STAGE}: 8 revision tie cells, each probed with its LO load moved to HI", flush=True)
    sessions += [f"revision_minor_{index}" for index in sorted(ties)]


# Run one session and read its log. The router names each pin without an access point on a
# line of its own and gives their count in the message that stops the route; a count that differs
# from the names found is an unparsed log and fails.
def probe(session):
    log = work / f"{session}.log"
    environment = dict(os.environ, SESSION=session, DEF_IN=str(Path(arguments.def_file).resolve()),
                       TECH_LEF=arguments.tech_lef, CELL_LEF=arguments.cell_lef,
                       SRAM_LEFS=" ".join(arguments.sram_lef), DRC_REPORT=str(work / f"{session}_drc.rpt"))
    command = shlex.split(arguments.router) + [str(ROOT / "flow" / "access_probe.tcl")]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if f"{STAGE}: {session} every pin has an access point" in text:
        routed = re.search(rf"{STAGE}: {session} probe net routed with (\d+) router violations", text)
        if status != 0 or not routed:
            return session, None, f"the probe net was not routed, see {log}"
        return session, [], int(routed.group(1))
    names = sorted(set(re.findall(r"DRT-007[34]\] No access point for (\S+)/(\S+) \(", text)))
    count = re.search(r"DRT-0073\].*?(\d+) pins have none", text)
    if not count:
        return session, None, f"the session stopped without a pin access report, see {log}"
    if int(count.group(1)) != len(names):
        return session, None, f"{count.group(1)} pins without access but {len(names)} named, see {log}"
    return session, [f"{inst}/{pin}" for inst, pin in names], None


# Sessions that decide nothing are failures; router violations on a probe net whose pins all have access
# points are listed apart
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(probe, sessions))

# Report each session
missing = 0
failed = 0
for session, pins, problem in results:
    if isinstance(problem, str):
        print(f"{STAGE}: {session} ERROR {problem}")
        failed += 1
    elif pins:
        print(f"{STAGE}: {session} {len(pins)} without access: {' '.join(pins)}")
        missing += len(pins)
    elif problem:
        print(f"{STAGE}: {session} every pin has an access point; the probe net kept {problem} router violations")
    else:
        print(f"{STAGE}: {session} every pin reached")
short = sum(1 for session, pins, problem in results if pins)
print(f"{STAGE}: {missing} pins in {short} of {len(sessions)} sessions without an access point, {failed} sessions failed")
if tie_error:
    print(f"{STAGE}: ERROR {tie_error}")
sys.exit(1 if missing or failed or tie_error else 0)
