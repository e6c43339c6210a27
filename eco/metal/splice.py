#!/usr/bin/env python3
# Wiring of the touched nets spliced into the rewired DEF

import argparse
import sys

STAGE = "eco_metal_splice"
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def section(lines, name, path, required=True):
    """First and last line of a section's statements"""
    starts = [at for at, line in enumerate(lines) if line.startswith(name) and line.split()[:1] == [name]]
    ends = [at for at, line in enumerate(lines) if line.startswith("END") and line.split() == ["END", name]]
    if not required and not starts and not ends:
        return 0, 0
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"{STAGE}: ERROR no single {name} section in {path}")
    return starts[0] + 1, ends[0]


def statements(lines, first, last, path):
    """Line span of each net statement, by name. Every statement must begin a line and end one."""
    spans = {}
    at = first
    while at < last:
        words = lines[at].split()
        if words[:1] != ["-"] or len(words) < 2:
            sys.exit(f"{STAGE}: ERROR {path}:{at + 1}: a net statement does not begin here")
        name = words[1]
        end = at
        while lines[end].split()[-1:] != [";"]:
            end += 1
            if end >= last or lines[end].split()[:1] == ["-"]:
                sys.exit(f"{STAGE}: ERROR {path}:{at + 1}: net {name} does not end before the next")
        if name in spans:
            sys.exit(f"{STAGE}: ERROR {path}: net {name} twice")
        spans[name] = (at, end + 1)
        at = end + 1
    return spans


def header(words):
    """Connections and properties: the words ahead of the wiring"""
    for at in range(len(words) - 1):
        if words[at] == "+" and words[at + 1] in WIRING:
            return words[:at]
    return words[:-1]


def main():
    parser = argparse.ArgumentParser(description="Replaces the touched nets' statements of a DEF with those of a routed DEF")
    parser.add_argument("--base", required=True, help="rewired DEF, whose other nets stay as they are")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--touched", required=True, help="file of the touched nets, one name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as file:
        base = file.readlines()
    with open(args.routed) as file:
        routed = file.readlines()
    with open(args.touched) as file:
        touched = [line.strip() for line in file if line.strip()]

    # Stop on a via that the base lacks, since the wiring would name it
    base_vias = [line.split() for line in base[slice(*section(base, "VIAS", args.base, False))]]
    routed_vias = [line.split() for line in routed[slice(*section(routed, "VIAS", args.routed, False))]]
    if base_vias != routed_vias:
        sys.exit(f"{STAGE}: ERROR the VIAS sections differ, so the routed wiring may name a via that {args.base} lacks")

    # Find each touched net in both files
    base_spans = statements(base, *section(base, "NETS", args.base), args.base)
    routed_spans = statements(routed, *section(routed, "NETS", args.routed), args.routed)
    missing = [name for name in touched if name not in base_spans or name not in routed_spans]
    if missing:
        sys.exit(f"{STAGE}: ERROR touched nets missing from the NETS sections: {' '.join(missing)}")

    # Replace the statements from the last in the file to the first, so that earlier spans stay valid
    changed = 0
    for name in sorted(touched, key=lambda name: base_spans[name][0], reverse=True):
        old = base[slice(*base_spans[name])]
        new = routed[slice(*routed_spans[name])]
        if header(" ".join(old).split()) != header(" ".join(new).split()):
            sys.exit(f"{STAGE}: ERROR net {name} has other connections or properties in {args.routed}")
        if old != new:
            changed += 1
        base[slice(*base_spans[name])] = new

    with open(args.out, "w") as file:
        file.writelines(base)
    print(f"{STAGE}: {len(touched)} touched nets spliced into {args.out}, {changed} with new wiring")


if __name__ == "__main__":
    main()
