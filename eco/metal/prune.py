#!/usr/bin/env python3
# Wire stubs to lost pins taken off a DEF

import argparse
import re
import sys
from collections import defaultdict

STAGE = "eco_metal_prune"
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def fail(text):
    sys.exit(f"{STAGE}: ERROR {text}")


def read_lef(path, widths, vias):
    """Default widths of the routing layers and the metal rectangles of each via"""
    layer = None
    via = None
    via_layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "WIDTH" and layer in METALS and via is None:
                widths.setdefault(layer, round(float(words[1]) * 1000))
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT" and via_layer in METALS:
                x1, y1, x2, y2 = (round(float(word) * 1000) for word in words[1:5])
                vias[via].append((via_layer, x1, y1, x2, y2))
            elif words[0] == "END" and via and len(words) > 1 and words[1] == via:
                via = None
                via_layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None


def read_generated_vias(lines, vias):
    """Vias of the DEF's VIAS section, as boxes of their cut array with its enclosures"""
    for line in lines:
        words = line.split()
        if words[:1] != ["-"]:
            continue
        name = words[1]
        text = " ".join(words)
        cut = re.search(r"CUTSIZE (\d+) (\d+)", text)
        spacing = re.search(r"CUTSPACING (\d+) (\d+)", text)
        layers = re.search(r"LAYERS (\S+) \S+ (\S+)", text)
        enclosure = re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", text)
        if not (cut and spacing and layers and enclosure and rowcol):
            fail(f"via {name} of the VIAS section is not read")
        cut_x, cut_y = int(cut.group(1)), int(cut.group(2))
        space_x, space_y = int(spacing.group(1)), int(spacing.group(2))
        rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom_x, bottom_y, top_x, top_y = (int(enclosure.group(index)) for index in range(1, 5))
        vias[name] = [
            (layers.group(1), -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y),
            (layers.group(2), -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y),
        ]


def parse_elements(words, where):
    """Each ROUTED or NEW element of a net's wiring, as its words and its metal boxes"""
    elements = []
    at = 0
    while at < len(words):
        if words[at] == "+" and at + 1 < len(words) and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            start = at
            at += 2
        elif words[at] == "NEW":
            start = at
            at += 1
        else:
            at += 1
            continue
        end = at
        while end < len(words) and words[end] != "NEW" and not (words[end] == "+" and end + 1 < len(words)):
            end += 1
        elements.append((words[start:end], where))
        at = end
    return elements


def footprint(element, widths, vias):
    """Metal boxes of one element"""
    words = element[0]
    at = 2 if words[0] == "+" else 1
    layer = words[at]
    at += 1
    points = []
    boxes = []
    last = None
    while at < len(words):
        word = words[at]
        if word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            at = close + 1
        elif word == "RECT":
            close = words.index(")", at)
            x1, y1, x2, y2 = (int(value) for value in words[at + 2:close])
            boxes.append((layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
            at = close + 1
        elif word in ("MASK", "STYLE"):
            at += 2
        elif word in ("TAPER", "VIRTUAL"):
            at += 1
        else:
            if word not in vias:
                fail(f"via {word} is not defined")
            for via_layer, x1, y1, x2, y2 in vias[word]:
                boxes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
            at += 1
    if layer not in widths:
        fail(f"layer {layer} has no width")
    half = widths[layer] // 2
    for index in range(len(points) - 1):
        (xa, ya), (xb, yb) = points[index], points[index + 1]
        boxes.append((layer, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
    if len(points) == 1 and not boxes:
        x, y = points[0]
        boxes.append((layer, x - half, y - half, x + half, y + half))
    return boxes


def touch(first, second):
    return any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
               for a in first for b in second)


def main():
    parser = argparse.ArgumentParser(description="Takes the wire stubs to pins that a net lost off its wiring, "
                                                 "and checks that its pins stay joined.")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--pins", required=True, help="nets that lost pins, with the shapes of the pins that they keep")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reroute", required=True, help="file for the nets whose kept pins no longer lie on one piece of wire")
    args = parser.parse_args()

    widths = {}
    vias = {}
    for path in args.lef:
        read_lef(path, widths, vias)

    # Read the nets to trim and the shapes of their pins
    pins = defaultdict(list)
    lost = defaultdict(list)
    original = {}
    net = None
    with open(args.pins) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                net = fields[1].replace("\\", "")
                original[net] = fields[1]
                pins[net] = []
            elif fields[0] == "lost" and net:
                lost[net].append((fields[1], (fields[2], *(int(value) for value in fields[3:7]))))
            elif fields[0] == "pin" and net:
                pins[net].append((fields[1], (fields[2], *(int(value) for value in fields[3:7]))))
            elif fields != [""]:
                fail(f"unread line in {args.pins}: {line.strip()}")
    print(f"{STAGE}: {len(pins)} nets lost pins", flush=True)

    with open(args.def_in) as file:
        lines = file.readlines()
    first = next((at for at, line in enumerate(lines) if line.startswith("VIAS ")), None)
    if first is not None:
        last = next(at for at in range(first, len(lines)) if lines[at].startswith("END VIAS"))
        read_generated_vias(lines[first + 1:last], vias)
    start = next(at for at, line in enumerate(lines) if line.startswith("NETS "))
    finish = next(at for at in range(start, len(lines)) if lines[at].startswith("END NETS"))

    # Find each net's statement
    spans = {}
    at = start + 1
    while at < finish:
        words = lines[at].split()
        end = at
        while not lines[end].rstrip().endswith(";"):
            end += 1
        if words[:1] == ["-"]:
            spans[words[1].replace("\\", "")] = (at, end + 1)
        at = end + 1
    missing = [name for name in pins if name not in spans]
    if missing:
        fail(f"nets not in {args.def_in}: {' '.join(missing)}")

    # Drop elements that touch no kept pin and at most one other element, until none is left, then check
    # that the kept pins are joined
    replaced = {}
    removed_total = 0
    rerouted = []
    for name, shapes in pins.items():
        first_line, end_line = spans[name]
        words = " ".join(lines[first_line:end_line]).replace("(", " ( ").replace(")", " ) ").split()
        header_end = next((index for index in range(len(words) - 1)
                           if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")), None)
        if header_end is None:
            print(f"{STAGE}: {name} has no wiring")
            continue
        elements = parse_elements(words[header_end:-1], name)
        tail = words[header_end:-1]
        extra = [index for index in range(len(tail) - 1)
                 if tail[index] == "+" and tail[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD")]
        if extra:
            fail(f"{name} has properties after its wiring")
        boxes = [footprint(element, widths, vias) for element in elements]
        terminals = defaultdict(list)
        for pin, shape in shapes:
            terminals[pin].append(shape)
        lost_pins = defaultdict(list)
        for pin, shape in lost[name]:
            lost_pins[pin].append(shape)
        kept = {index for index in range(len(elements))
                if not any(touch(boxes[index], pin_shapes) for pin_shapes in lost_pins.values())}
        at_pin = {index for index in kept if any(touch(boxes[index], pin_shapes) for pin_shapes in terminals.values())}
        neighbours = {index: {other for other in kept if other != index and touch(boxes[index], boxes[other])} for index in kept}
        changed = True
        while changed:
            changed = False
            for index in sorted(kept):
                if index not in at_pin and len(neighbours[index] & kept) <= 1:
                    kept.discard(index)
                    changed = True

        # A net left with one pin keeps no wire, since a lone landing pad breaks the minimum area
        if len(terminals) < 2:
            kept = set()

        # Join the kept elements and the pins that they touch; a net whose pins lie on more than one piece is routed again
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                node = parent[node]
            return node

        for index in kept:
            for other in neighbours[index] & kept:
                parent[find(index)] = find(other)
            for pin, pin_shapes in terminals.items():
                if touch(boxes[index], pin_shapes):
                    parent[find(("pin", pin))] = find(index)
        pieces = {find(("pin", pin)) for pin in terminals}
        dropped = len(elements) - len(kept)
        removed_total += dropped
        if len(terminals) > 1 and len(pieces) > 1:
            rerouted.append(original[name])
        print(f"{STAGE}: {name}: {dropped} of {len(elements)} wire elements taken off, {len(terminals)} pins"
              + (f" on {len(pieces)} pieces of wire, so the router joins them" if len(terminals) > 1 and len(pieces) > 1 else " joined"))
        text = []
        for count, index in enumerate(sorted(kept)):
            element = elements[index][0]
            body = element[2:] if element[0] == "+" else element[1:]
            keyword = "+ ROUTED" if count == 0 else "NEW"
            text.append(f"      {keyword} {' '.join(body)}\n".replace("( ", "(").replace(" )", ")").replace("(", "( ").replace(")", " )"))
        header = " ".join(words[:header_end])
        replaced[name] = [f"    {header}\n"] + text[:-1] + [text[-1].rstrip("\n") + " ;\n"] if text else [f"    {header} ;\n"]

    for name in sorted(replaced, key=lambda name: spans[name][0], reverse=True):
        first_line, end_line = spans[name]
        lines[first_line:end_line] = replaced[name]
    with open(args.def_out, "w") as file:
        file.writelines(lines)
    with open(args.reroute, "w") as file:
        file.writelines(f"{name}\n" for name in rerouted)
    print(f"{STAGE}: {removed_total} wire elements taken off {len(replaced)} nets, written to {args.def_out}; "
          f"{len(rerouted)} nets whose pins no longer lie on one piece of wire are routed again")


if __name__ == "__main__":
    main()
