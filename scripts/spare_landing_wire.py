#!/usr/bin/env python3
"""Spare input landing wire."""
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

STAGE = "spare_landing_wire"
ROOT = Path(__file__).resolve().parent.parent
NET = "landing_wire"

parser = argparse.ArgumentParser(description="Copy a routed DEF with one extra wire, on met1 and met2, across the "
                                             "via landing of a tied spare input, so that the access probe must "
                                             "report that input without an access point.")
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--pin", required=True, help="tied spare input, instance/pin")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", required=True)
parser.add_argument("--sram-lef", action="append", default=[], help="SRAM abstract, repeated")
parser.add_argument("--router", required=True, help="command that runs a Tcl script on the router")
arguments = parser.parse_args()

output = Path(arguments.def_out)
output.parent.mkdir(parents=True, exist_ok=True)


# Read the landing, the pin and any extra wire of a DEF on the router
def read_layout(def_file, log):
    environment = dict(os.environ, DEF_IN=str(Path(def_file).resolve()), PIN=arguments.pin, WIRE_NET=NET,
                       TECH_LEF=arguments.tech_lef, CELL_LEF=arguments.cell_lef, SRAM_LEFS=" ".join(arguments.sram_lef))
    command = shlex.split(arguments.router) + [str(ROOT / "scripts" / "spare_landing_wire.tcl")]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text()
    boxes = {kind: [int(value) for value in found.split()]
             for kind, found in re.findall(rf"^{STAGE}: (landing|pin) (.*)$", text, re.MULTILINE)}
    wires = sorted((layer, *map(int, rest.split()))
                   for layer, rest in re.findall(rf"^{STAGE}: wire (\S+) (.*)$", text, re.MULTILINE))
    if status != 0 or set(boxes) != {"landing", "pin"}:
        sys.exit(f"{STAGE}: ERROR the router did not report the landing of {arguments.pin}, see {log}")
    return boxes, wires


# Find the landing on the routed layout
print(f"{STAGE}: reading the landing of {arguments.pin} in {arguments.def_in}", flush=True)
boxes, wires = read_layout(arguments.def_in, output.with_suffix(".landing.log"))
if wires:
    sys.exit(f"{STAGE}: ERROR {arguments.def_in} already holds a net {NET}")
landing = boxes["landing"]
pin = boxes["pin"]

# Cover the landing on met2, and on met1 the landing and the whole pin. A met1 shape over part of the pin
# would leave the router an access point on the rest of it.
met1 = [min(landing[0], pin[0]), min(landing[1], pin[1]), max(landing[2], pin[2]), max(landing[3], pin[3])]
shapes = [("met1", *met1), ("met2", *landing)]
print(f"{STAGE}: landing {' '.join(map(str, landing))}, pin {' '.join(map(str, pin))} (DEF units)")

# Write the copy with the wire as a special net of its own
text = Path(arguments.def_in).read_text()
count = re.search(r"^SPECIALNETS (\d+) ;$", text, re.MULTILINE)
if not count or text.count("\nEND SPECIALNETS\n") != 1:
    sys.exit(f"{STAGE}: ERROR no SPECIALNETS section in {arguments.def_in}")
wire = f"    - {NET}\n" + "".join(f"      + RECT {layer} ( {xl} {yl} ) ( {xh} {yh} )\n" for layer, xl, yl, xh, yh in shapes) \
       + "      + USE SIGNAL ;\n"
text = text[:count.start()] + f"SPECIALNETS {int(count.group(1)) + 1} ;" + text[count.end():]
text = text.replace("\nEND SPECIALNETS\n", f"\n{wire}END SPECIALNETS\n")
output.write_text(text)

# Read the copy back and check that the router holds the wire as written
boxes, wires = read_layout(output, output.with_suffix(".check.log"))
if wires != sorted(shapes):
    sys.exit(f"{STAGE}: ERROR the router reads {wires} from {output}, {sorted(shapes)} written")
for layer, xl, yl, xh, yh in wires:
    print(f"{STAGE}: {NET} on {layer} ( {xl} {yl} ) ( {xh} {yh} ) over {arguments.pin}")
print(f"{STAGE}: wrote {output}")
