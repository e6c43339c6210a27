#!/usr/bin/env python3
"""Spare output access probe over every group of a routed DEF."""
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

parser = argparse.ArgumentParser(description="Route each spare group's open outputs alone, every other net held, "
                                             "and fail on any output without an access point.")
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

# List the groups from the DEF's components
groups = set()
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
if not groups:
    sys.exit(f"{STAGE}: ERROR no spare groups in {arguments.def_file}")
groups = sorted(groups)
print(f"{STAGE}: {len(groups)} groups in {arguments.def_file}", flush=True)


# Run one group's session and read its log. The router names each pin without an access point on a
# line of its own and gives their count in the message that stops the route; a count that differs
# from the names found is an unparsed log and fails.
def probe(group):
    log = work / f"{group}.log"
    environment = dict(os.environ, GROUP=group, DEF_IN=str(Path(arguments.def_file).resolve()),
                       TECH_LEF=arguments.tech_lef, CELL_LEF=arguments.cell_lef,
                       SRAM_LEFS=" ".join(arguments.sram_lef), DRC_REPORT=str(work / f"{group}_drc.rpt"))
    command = shlex.split(arguments.router) + [str(ROOT / "flow" / "access_probe.tcl")]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if f"{STAGE}: {group} every output has an access point" in text:
        routed = re.search(rf"{STAGE}: {group} probe net routed with (\d+) router violations", text)
        if status != 0 or not routed:
            return group, None, f"the probe net was not routed, see {log}"
        return group, [], int(routed.group(1))
    names = sorted(set(re.findall(r"DRT-007[34]\] No access point for (\S+)/(\S+) \(", text)))
    count = re.search(r"DRT-0073\].*?(\d+) pins have none", text)
    if not count:
        return group, None, f"the session stopped without a pin access report, see {log}"
    if int(count.group(1)) != len(names):
        return group, None, f"{count.group(1)} pins without access but {len(names)} named, see {log}"
    return group, [f"{inst}/{pin}" for inst, pin in names], None


# Sessions that decide nothing are failures; router violations on a probe net whose pins all have access
# points are listed apart
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(probe, groups))

# Report each group
missing = 0
failed = 0
for group, pins, problem in results:
    if isinstance(problem, str):
        print(f"{STAGE}: {group} ERROR {problem}")
        failed += 1
    elif pins:
        print(f"{STAGE}: {group} {len(pins)} without access: {' '.join(pins)}")
        missing += len(pins)
    elif problem:
        print(f"{STAGE}: {group} every output has an access point; the probe net kept {problem} router violations")
    else:
        print(f"{STAGE}: {group} every output reached")
short = sum(1 for group, pins, problem in results if pins)
print(f"{STAGE}: {missing} outputs in {short} of {len(groups)} groups without an access point, {failed} sessions failed")
sys.exit(1 if missing or failed else 0)
