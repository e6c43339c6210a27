#!/usr/bin/env python3
# Clock-to-output of the output ports across releases

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


class TableError(Exception):
    pass


def say(text):
    print(f"port_table: {text}", flush=True)


def clock_to_output(lib_path):
    """Each out_* port's latest arc at the tables' first load and slew, in ns."""
    if not lib_path.is_file():
        raise TableError(f"no timing view {lib_path}")
    text = lib_path.read_text()
    ports = {}
    for match in re.finditer(r'pin\("?(out_\w+(?:\[\d+\])?)"?\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        if "direction : output" not in body:
            raise TableError(f"{lib_path.name}: {name} is not an output")
        values = []
        for table in re.finditer(r'cell_(?:rise|fall)\(\w+\)\s*\{\s*values\("([^"]*)"', body):
            values.append(float(table.group(1).split(",")[0]))
        if not values:
            raise TableError(f"{lib_path.name}: {name} has no clock-to-output arc")
        ports[name] = max(values)
    if not ports:
        raise TableError(f"{lib_path.name}: no out_* port found")
    return ports


def recorded_figures(path):
    """The 1.0 and 1.1 columns of every corner from a record's port table."""
    if not path.is_file():
        raise TableError(f"no record {path}")
    figures = {}
    header = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["port"]:
            header = [f"{words[i]} {words[i + 1]}" for i in range(1, len(words) - 1, 2)]
            continue
        if header is None or not words or not words[0].startswith("out_"):
            continue
        if len(words) != len(header) + 1:
            raise TableError(f"{path.name}: unparsed table line: {line.strip()}")
        for column, value in zip(header, words[1:]):
            corner_short, label = column.split()
            corner = next((name for name in CORNERS if name.startswith(corner_short + "_")), None)
            if corner is None:
                raise TableError(f"{path.name}: unknown corner in column {column}")
            if label in ("1.0", "1.1"):
                key = ("base" if label == "1.0" else "previous", corner)
            else:
                key = (f"recorded {label}", corner)
            figures.setdefault(key, {})[words[0]] = float(value)
    for corner in CORNERS:
        for label in ("base", "previous"):
            if not figures.get((label, corner)):
                raise TableError(f"{path.name}: no {label} column at {corner}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, help="views of release 1.0's kit-update database")
    parser.add_argument("--previous", type=Path, help="views of release 1.1")
    parser.add_argument("--recorded", type=Path,
                        help="a record whose port table gives the 1.0 and 1.1 columns, in place of their views")
    parser.add_argument("--show-recorded", action="append", default=[],
                        help="a later release's column of the record's table, shown beside the new ones")
    parser.add_argument("--new", type=Path, action="append", required=True,
                        help="views of a new database, one column each, in the order given")
    parser.add_argument("--new-label", action="append", help="each new database's column label")
    parser.add_argument("--design", default="debayer_engine")
    parser.add_argument("--ss-margin", type=float, default=0.100, help="allowed rise over the base at ss, ns")
    parser.add_argument("--table", type=Path, help="write the table here as reStructuredText")
    arguments = parser.parse_args()
    labels = arguments.new_label or ["1.2"]
    if len(labels) != len(arguments.new):
        raise TableError("give one --new-label for each --new")
    news = [f"new {label}" for label in labels]

    # Read every corner of the three releases, the older two from their views or from a record's table
    figures = {}
    if arguments.recorded:
        if arguments.base or arguments.previous:
            raise TableError("give either --recorded or --base and --previous")
        figures.update(recorded_figures(arguments.recorded))
    elif not (arguments.base and arguments.previous):
        raise TableError("give --base and --previous, or --recorded")
    for corner in CORNERS:
        sources = list(zip(news, arguments.new))
        if not arguments.recorded:
            sources = [("base", arguments.base), ("previous", arguments.previous)] + sources
        for label, folder in sources:
            figures[(label, corner)] = clock_to_output(folder / f"{arguments.design}_{corner}.lib")
    for label in arguments.show_recorded:
        for corner in CORNERS:
            if not figures.get((f"recorded {label}", corner)):
                raise TableError(f"the record has no {label} column at {corner}")
    ports = sorted(figures[(news[0], CORNERS[0])], key=lambda name: (re.sub(r"\[\d+\]", "", name),
                                                                   int(re.search(r"\d+", name + "0").group())))
    for key, table in figures.items():
        if sorted(table) != sorted(ports):
            raise TableError(f"the {key[0]} views at {key[1]} have other out_* ports")

    # Hold the new views to the base at ss and to the previous release at tt and ff
    misses = []
    rows = []
    for port in ports:
        row = [port]
        for corner in CORNERS:
            base = figures[("base", corner)][port]
            previous = figures[("previous", corner)][port]
            row += [f"{base:.3f}", f"{previous:.3f}"]
            row += [f"{figures[(f'recorded {label}', corner)][port]:.3f}" for label in arguments.show_recorded]
            for label, key in zip(labels, news):
                new = figures[(key, corner)][port]
                row.append(f"{new:.3f}")
                if corner.startswith("ss") and new > base + arguments.ss_margin + 1e-9:
                    misses.append(f"{label} {port} at {corner}: {new:.3f} ns, {1000 * (new - base):.0f} ps over the base")
                if not corner.startswith("ss") and new > previous + 1e-9:
                    misses.append(f"{label} {port} at {corner}: {new:.3f} ns, "
                                  f"{1000 * (new - previous):.0f} ps over release 1.1")
        rows.append(row)

    # Write the table
    header = ["port"] + [f"{corner.split('_')[0]} {label}" for corner in CORNERS
                         for label in ["1.0", "1.1"] + arguments.show_recorded + labels]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    if arguments.table:
        source = f"record {arguments.recorded.name}" if arguments.recorded else f"{arguments.base}, {arguments.previous}"
        columns = ", ".join(f"{label} from {folder}" for label, folder in zip(labels, arguments.new))
        shown = "".join(f", {label} from that record" for label in arguments.show_recorded)
        note = f"Generated by scripts/port_table.py: 1.0 and 1.1 from {source}{shown}, {columns}"
        arguments.table.write_text(note + "\n\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))

    latest_base = max(figures[("base", CORNERS[0])].items(), key=lambda item: item[1])
    for label, key in zip(labels, news):
        worst = max(figures[(key, CORNERS[0])][port] - figures[("base", CORNERS[0])][port] for port in ports)
        say(f"{label}: {len(ports)} ports, largest rise over the base at ss {1000 * worst:.0f} ps")
        latest_new = max(figures[(key, CORNERS[0])].items(), key=lambda item: item[1])
        say(f"{label}: latest at ss {latest_new[1]:.3f} ns at {latest_new[0]}, against the base's "
            f"{latest_base[1]:.3f} ns at {latest_base[0]}")
        if latest_new[1] >= latest_base[1]:
            misses.append(f"{label} latest port at ss {latest_new[1]:.3f} ns is not earlier than the base's "
                          f"{latest_base[1]:.3f} ns")
    for miss in misses:
        say(f"MISS {miss}")
    if misses:
        say(f"FAIL: {len(misses)} port figures over their bound")
        return 1
    say("PASS: every out_* port within its bound")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
