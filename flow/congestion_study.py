#!/usr/bin/env python3
"""Overflow of a global route by channel and direction.

Reads the router's congestion report and the SRAM outlines that flow/congestion.tcl writes beside
it, names each congested gcell by the channel that it lies in (edge, column or row channel, a
crossing of two, or a pocket beside a narrow SRAM), and prints the overflow of each channel in
horizontal tracks (met1 and met3) and vertical tracks (met2 and met4). Exits 1 on a report or an
outline file that it cannot read.
"""
import re
import sys


def gaps(spans, low, high):
    """Free stretches between the spans, from low to high."""
    result, edge = [], low
    for start, end in sorted(spans):
        if start > edge + 1.0:
            result.append((edge, start))
        edge = max(edge, end)
    if high > edge + 1.0:
        result.append((edge, high))
    return result


def names(count, edge_low, inner, edge_high):
    if count < 2:
        raise SystemExit("congestion_study: fewer than two channels between the SRAMs and the core edge")
    return [edge_low] + [f"{inner} {index}" for index in range(1, count - 1)] + [edge_high]


def main():
    report, outline = sys.argv[1], sys.argv[2]
    core, macros = None, []
    for line in open(outline):
        fields = line.split()
        if fields[:1] == ["core"]:
            core = [float(value) for value in fields[1:5]]
        elif fields[:1] == ["macro"]:
            macros.append([float(value) for value in fields[2:6]])
        elif fields:
            raise SystemExit(f"congestion_study: unread line in {outline}: {line.strip()}")
    if core is None or len(macros) != 9:
        raise SystemExit(f"congestion_study: {outline} needs the core and nine SRAMs, found {len(macros)}")
    columns = gaps([(m[0], m[2]) for m in macros], core[0], core[2])
    rows = gaps([(m[1], m[3]) for m in macros], core[1], core[3])
    column_names = names(len(columns), "west edge", "column channel", "east edge")
    row_names = names(len(rows), "south edge", "row channel", "north edge")

    def channel(x, y):
        column = next((name for (low, high), name in zip(columns, column_names) if low <= x < high), None)
        row = next((name for (low, high), name in zip(rows, row_names) if low <= y < high), None)
        if column and row:
            return f"{row} x {column}"
        if column or row:
            return column or row
        inside = any(m[0] <= x < m[2] and m[1] <= y < m[3] for m in macros)
        return "over an SRAM" if inside else "pocket beside an SRAM"

    totals, edges, kind = {}, {}, None
    entries = 0
    for line in open(report):
        match = re.match(r"violation type: (Horizontal|Vertical) congestion", line)
        if match:
            kind = match.group(1)[0]
            continue
        match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
        if match:
            over = int(match.group(3))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if kind is None:
                raise SystemExit(f"congestion_study: a box without its kind in {report}")
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            name = channel((x1 + x2) / 2.0, (y1 + y2) / 2.0)
            totals.setdefault(name, {"H": 0, "V": 0})[kind] += over
            edges[name] = edges.get(name, 0) + 1
            entries += 1
            kind = None
            continue
        if line.strip() and not line.startswith(("\tsrcs:", "\tcomment:")):
            raise SystemExit(f"congestion_study: unread line in {report}: {line.strip()[:80]}")
    print("congestion_study: columns " + ", ".join(f"{n} {l:.1f}-{h:.1f}" for (l, h), n in zip(columns, column_names)))
    print("congestion_study: rows " + ", ".join(f"{n} {l:.1f}-{h:.1f}" for (l, h), n in zip(rows, row_names)))
    print(f"{'channel':45s} {'gcells':>7s} {'H over':>8s} {'V over':>8s}")
    for name in sorted(totals, key=lambda n: -(totals[n]["H"] + totals[n]["V"])):
        print(f"{name:45s} {edges[name]:7d} {totals[name]['H']:8d} {totals[name]['V']:8d}")
    print(f"congestion_study: {entries} congested gcell edges, "
          f"{sum(t['H'] for t in totals.values())} horizontal and {sum(t['V'] for t in totals.values())} vertical tracks of congestion")


if __name__ == "__main__":
    main()
