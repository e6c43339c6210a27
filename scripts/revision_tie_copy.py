#!/usr/bin/env python3
"""Revision tie cell copies."""
import argparse
import re
import sys
from pathlib import Path

STAGE = "revision_tie_copy"

parser = argparse.ArgumentParser(description="Copy a routed DEF with one revision tie cell driving from both "
                                             "outputs or from neither, which the access probe must stop on.")
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--bit", type=int, required=True)
parser.add_argument("--outputs", choices=["both", "neither"], required=True)
arguments = parser.parse_args()

# Find the net that the tie cell drives
tie = rf"u_register_file.g_revision_minor\[{arguments.bit}\].u_tie"
text = Path(arguments.def_in).read_text()
terms = re.findall(rf"\( {re.escape(tie)} (HI|LO) \)", text)
if len(terms) != 1:
    sys.exit(f"{STAGE}: ERROR {tie} drives {len(terms)} nets in {arguments.def_in}, one expected")
used = terms[0]
free = "LO" if used == "HI" else "HI"
connection = f"( {tie} {used} )"

# Join the free output to the same net, or take the used output off its net
if arguments.outputs == "both":
    text = text.replace(connection, f"{connection} ( {tie} {free} )")
else:
    text = re.sub(rf"{re.escape(connection)} ?", "", text)
output = Path(arguments.def_out)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text)
state = f"{used} and {free} on one net" if arguments.outputs == "both" else f"neither output on a net ({used} taken off)"
print(f"{STAGE}: wrote {output} with {tie} driving from {state}")
