#!/usr/bin/env python3
"""Routing room on the horizontal layers of a routed DEF."""
import argparse
import re
import sys
import time
from collections import defaultdict

STAGE = "routing_room"

parser = argparse.ArgumentParser(description="Used track length of met1 and met3 in the bins of a grid anchored "
                                             "at the die's origin that the given boxes cover by half or hold the centre of.")
parser.add_argument("def_file")
parser.add_argument("--box", nargs=5, action="append", default=[], metavar=("NAME", "XL", "YL", "XH", "YH"),
                    help="box in um, repeated")
parser.add_argument("--limit", action="append", default=[], metavar="LAYER=PERCENT",
                    help="highest share of a bin's track length in use, repeated")
parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
parser.add_argument("--list", type=int, default=5, help="bins listed per layer")
arguments = parser.parse_args()


def fail(text):
    print(f"{STAGE}: ERROR {text}", flush=True)
    sys.exit(2)


limits = {}
for item in arguments.limit:
    found = re.fullmatch(r"(\w+)=([\d.]+)", item)
    if not found:
        fail(f"limit {item} is not LAYER=PERCENT")
    limits[found.group(1)] = float(found.group(2))
if not limits:
    fail("no limit given")
if not arguments.box:
    fail("no box given")

# Route statements of the NETS section: a wire of two points, a via or a patch. Any other form is
# an unparsed line and stops the check.
point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
statement = re.compile(r"^\s*(?:\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?"
                       r"(?:\s+\+\s*MASK\s+\d+)?\s+" + point +
                       r"\s*(?:" + point + r"|RECT\s*\([-\d\s]+\)|\S+)?\s*;?\s*$")
start = time.time()
print(f"{STAGE}: reading {arguments.def_file}", flush=True)

# Read the units, the die's corner and the horizontal tracks
dbu = None
die = None
tracks = defaultdict(list)
with open(arguments.def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("TRACKS Y"):
            found = re.match(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER ((?:\S+\s+)+);", line)
            if not found:
                fail(f"unparsed line: {line.strip()}")
            first, count, step = (int(value) for value in found.group(1, 2, 3))
            for layer in found.group(4).split():
                tracks[layer].append((first, count, step))
        elif line.startswith("COMPONENTS"):
            break
if dbu is None or die is None:
    fail("the DEF gives no units or die area")
for layer in limits:
    if not tracks[layer]:
        fail(f"the DEF gives no horizontal tracks on {layer}")
bin_size = round(arguments.bin * dbu)
origin_x, origin_y = die[0], die[1]

# Read every wire of the NETS section. Special nets stand in SPECIALNETS and are left out, and so is a
# net whose USE is power or ground; clock nets use the tracks too and count.
wires = defaultdict(list)
nets = 0
left_out = 0
with open(arguments.def_file) as source:
    for line in source:
        if line.startswith("NETS"):
            break
    else:
        fail("the DEF has no NETS section")
    net_wires = []
    use = "SIGNAL"
    for line in source:
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            net_wires = []
            use = "SIGNAL"
            nets += 1
        found = re.search(r"\+\s*USE\s+(\w+)", text)
        if found:
            use = found.group(1)
        if re.match(r"(\+\s*(ROUTED|FIXED|COVER)|NEW)\b", text):
            parsed = statement.match(text)
            if not parsed:
                fail(f"unparsed line: {text}")
            layer, x1, y1, x2, y2 = parsed.group(1, 2, 3, 4, 5)
            if layer in limits and x2 is not None and y2 == "*" and x2 != "*":
                low, high = sorted((int(x1), int(x2)))
                net_wires.append((layer, int(y1), low, high))
        elif re.search(r"\b(ROUTED|FIXED|COVER|NEW)\b", text):
            fail(f"unparsed line: {text}")
        if text.endswith(";"):
            if use in ("POWER", "GROUND"):
                left_out += 1
            else:
                for layer, y, low, high in net_wires:
                    wires[(layer, y)].append((low, high))
            net_wires = []
    else:
        fail("the NETS section has no end")
print(f"{STAGE}: {nets} nets read, {left_out} power or ground nets left out; special nets (the power rails) "
      f"are not counted, clock nets are", flush=True)

# Bins of each box: those that it covers by half or more, and the one that holds its centre. A bin
# that the box only grazes belongs to its neighbour, such as the strip below the register file.
bins = set()
for name, *corners in arguments.box:
    xl, yl, xh, yh = (round(float(value) * dbu) for value in corners)
    if xh <= xl or yh <= yl:
        fail(f"box {name} is empty")
    columns = range((xl - origin_x) // bin_size, -(-(xh - origin_x) // bin_size))
    rows = range((yl - origin_y) // bin_size, -(-(yh - origin_y) // bin_size))
    taken = {(((xl + xh) // 2 - origin_x) // bin_size, ((yl + yh) // 2 - origin_y) // bin_size)}
    for column in columns:
        for row in rows:
            left = origin_x + column * bin_size
            bottom = origin_y + row * bin_size
            covered = (max(0, min(xh, left + bin_size) - max(xl, left))
                       * max(0, min(yh, bottom + bin_size) - max(yl, bottom)))
            if 2 * covered >= bin_size * bin_size:
                taken.add((column, row))
    bins.update(taken)
    print(f"{STAGE}: box {name} {xl / dbu:.2f} {yl / dbu:.2f} {xh / dbu:.2f} {yh / dbu:.2f} um, "
          f"{len(taken)} bins", flush=True)
print(f"{STAGE}: {len(bins)} bins of {arguments.bin:g} x {arguments.bin:g} um from the die's origin", flush=True)
wanted_rows = {row for column, row in bins}


# Count a layer's tracks in a row of bins
def track_count(layer, row):
    low = origin_y + row * bin_size
    high = low + bin_size
    count = 0
    for first, number, step in tracks[layer]:
        last = first + (number - 1) * step
        if high <= first or low > last:
            continue
        below = max(0, -(-(low - first) // step))
        above = min(number - 1, (high - 1 - first) // step)
        count += max(0, above - below + 1)
    return count


# Measure the used length of each bin: the union of the wires on each track line, clipped to the bin
used = defaultdict(float)
for (layer, y), spans in wires.items():
    row = (y - origin_y) // bin_size
    if row not in wanted_rows:
        continue
    spans.sort()
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    for low, high in merged:
        for column in range((low - origin_x) // bin_size, (high - origin_x) // bin_size + 1):
            if (column, row) not in bins:
                continue
            left = origin_x + column * bin_size
            length = min(high, left + bin_size) - max(low, left)
            if length > 0:
                used[(layer, column, row)] += length

# Report each layer: the worst bins and the count over the limit
failed = False
for layer, limit in limits.items():
    shares = []
    for column, row in bins:
        count = track_count(layer, row)
        if count == 0:
            fail(f"the bin at {column * arguments.bin:g} {row * arguments.bin:g} um has no {layer} track")
        shares.append((100.0 * used[(layer, column, row)] / (count * bin_size), column, row, count))
    shares.sort(reverse=True)
    over = [share for share in shares if share[0] > limit]
    mean = sum(share[0] for share in shares) / len(shares)
    for share, column, row, count in shares[:arguments.list]:
        x = origin_x / dbu + column * arguments.bin
        y = origin_y / dbu + row * arguments.bin
        print(f"{STAGE}: {layer} bin x {x:g}-{x + arguments.bin:g} y {y:g}-{y + arguments.bin:g} um: "
              f"{share:.1f}% of {count} tracks", flush=True)
    share, column, row, count = shares[0]
    x = origin_x / dbu + column * arguments.bin
    y = origin_y / dbu + row * arguments.bin
    verdict = "FAIL" if over else "pass"
    print(f"{STAGE}: {verdict} {layer} worst bin x {x:g}-{x + arguments.bin:g} y {y:g}-{y + arguments.bin:g} um "
          f"at {share:.1f}%, {len(over)} of {len(shares)} bins over {limit:g}%, mean {mean:.1f}%", flush=True)
    failed = failed or bool(over)
print(f"{STAGE}: done in {time.time() - start:.0f} s", flush=True)
sys.exit(1 if failed else 0)
