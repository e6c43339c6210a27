#!/usr/bin/env python3
# Net and layer differences between two DEFs

import argparse
import re
import sys
from collections import Counter, defaultdict

STAGE = "net_diff"
LAYER_ORDER = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
            "PROPERTYDEFINITIONS"}


class DefError(Exception):
    pass


def tokens_of(line):
    if '"' not in line:
        return line.split()
    return re.findall(r'"[^"]*"|\S+', line)


def read_def(path):
    """Statements of NETS and SPECIALNETS by name, via definitions, and every other line by section"""
    nets = {"NETS": {}, "SPECIALNETS": {}}
    vias = {}
    other = defaultdict(list)
    section = "HEADER"
    statement = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = tokens_of(line)
            # Skip comments, such as the writer's stamp that the flow's DEF carries and a session's does not
            if not words or words[0].startswith("#"):
                continue
            if section != "HEADER" and words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise DefError(f"{path}:{number}: statement without ';' before END {section}")
                section = "HEADER"
                continue
            if section == "HEADER" and words[0] in SECTIONS:
                section = words[0]
                other[section].append(" ".join(words))
                continue
            if section not in ("NETS", "SPECIALNETS", "VIAS"):
                other[section].append(" ".join(words))
                continue
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if len(statement) < 2 or statement[0] != "-":
                    raise DefError(f"{path}:{number}: unread statement in {section}: {' '.join(statement)[:120]}")
                name = statement[1]
                if section == "VIAS":
                    vias[name] = statement
                    other["VIAS"].append(" ".join(statement))
                elif name in nets[section]:
                    raise DefError(f"{path}:{number}: net {name} twice in {section}")
                else:
                    nets[section][name] = statement
                statement = []
    if section != "HEADER" or statement:
        raise DefError(f"{path}: ends inside section {section}")
    if "END DESIGN" not in other["HEADER"]:
        raise DefError(f"{path}: no END DESIGN")
    return nets, vias, other


def read_lef_vias(paths):
    """Layer order and the layers of each via that the LEF files define"""
    order = []
    routing = set()
    vias = {}
    for path in paths:
        via = None
        layer = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if via is None and layer is None:
                    if words[0] == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif words[0] == "VIA" and len(words) in (2, 3) and words[-1] != ";":
                        via = words[1]
                        vias[via] = []
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] in (via, layer):
                    via = layer = None
                elif layer is not None and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
                    if layer not in order:
                        order.append(layer)
                    if words[1] == "ROUTING":
                        routing.add(layer)
                elif via is not None and words[0] == "LAYER" and words[1] not in vias[via]:
                    vias[via].append(words[1])
    return order, routing, vias


def def_via_layers(statement):
    """Layers of a via that the DEF's VIAS section defines"""
    words = statement
    if "LAYERS" in words:
        at = words.index("LAYERS")
        return words[at + 1:at + 4]
    layers = []
    for at, word in enumerate(words[:-1]):
        if word in ("RECT", "POLYGON") and words[at - 1] == "+" and words[at + 1] not in layers:
            layers.append(words[at + 1])
    return layers


class Tech:
    def __init__(self, lef_paths, def_vias):
        self.order, self.routing, self.vias = read_lef_vias(lef_paths)
        if not self.order:
            self.order = list(LAYER_ORDER)
            self.routing = {layer for layer in LAYER_ORDER if layer.startswith(("li", "met"))}
        for name, statement in def_vias.items():
            self.vias[name] = def_via_layers(statement)

    def rank(self, layer):
        return (self.order.index(layer) if layer in self.order else len(self.order), layer)

    def via_layers(self, name):
        if name not in self.vias or not self.vias[name]:
            raise DefError(f"via {name} is defined neither in the DEF nor in a LEF given by --lef")
        return self.vias[name]

    def other_layer(self, via, layer):
        metals = [name for name in self.via_layers(via) if name in self.routing]
        if layer not in metals or len(metals) != 2:
            raise DefError(f"via {via} does not join layer {layer}")
        return metals[1] if metals[0] == layer else metals[0]


def number(word):
    try:
        return int(word)
    except ValueError:
        raise DefError(f"number expected, read '{word}'")


def read_point(words, at, last):
    """A point ( x y [ext] ) at words[at], with '*' for the last point's coordinate"""
    if words[at] != "(":
        raise DefError(f"'(' expected, read '{words[at]}'")
    end = words.index(")", at)
    values = words[at + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"point of {len(values)} values")
    x = last[0] if values[0] == "*" else number(values[0])
    y = last[1] if values[1] == "*" else number(values[1])
    extension = number(values[2]) if len(values) == 3 else None
    return (x, y, extension), end + 1


def read_wiring(words, at, status, special, tech, items):
    """Shapes of one wiring statement (ROUTED, FIXED, ...) from words[at], its first layer; returns the index after it"""
    count = len(words)
    while True:
        layer = words[at]
        at += 1
        width = None
        if special and at < count and re.fullmatch(r"-?\d+", words[at]):
            width = int(words[at])
            at += 1
        style = []
        while at < count:
            if words[at] == "TAPER":
                style.append("TAPER")
                at += 1
            elif words[at] in ("TAPERRULE", "STYLE"):
                style += words[at:at + 2]
                at += 2
            elif special and words[at] == "+" and at + 2 < count and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                style += words[at + 1:at + 3]
                at += 3
            else:
                break
        wire = (status, width, tuple(style))
        last = None
        mask = None
        while at < count:
            word = words[at]
            if word == "(":
                point, at = read_point(words, at, last or (0, 0))
                if last is not None:
                    items.append(("seg", layer) + wire + (mask,) + tuple(sorted((last, point))))
                last = point
                mask = None
            elif word == "MASK":
                mask = words[at + 1]
                at += 2
            elif word == "VIRTUAL":
                last, at = read_point(words, at + 1, last or (0, 0))
            elif word == "RECT":
                if words[at + 1] != "(":
                    raise DefError("RECT vias are not read")
                values = [number(value) for value in words[at + 2:at + 6]]
                if words[at + 6] != ")" or last is None:
                    raise DefError("unread RECT in wiring")
                box = (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
                items.append(("rect", layer, status, mask) + box)
                mask = None
                at += 7
            elif word == "NEW":
                at += 1
                break
            elif word in ("+", ";"):
                return at
            else:
                if last is None:
                    raise DefError(f"via {word} before any point")
                at += 1
                orient = "N"
                if at < count and words[at] in ORIENTS:
                    orient = words[at]
                    at += 1
                columns, rows, step = 1, 1, (0, 0)
                if at < count and words[at] == "DO":
                    columns, rows = number(words[at + 1]), number(words[at + 3])
                    step = (number(words[at + 5]), number(words[at + 6]))
                    at += 7
                for column in range(columns):
                    for row in range(rows):
                        items.append(("via", word, status, mask, orient,
                                      last[0] + column * step[0], last[1] + row * step[1]))
                mask = None
                if at < count and words[at] not in ("NEW", "+", ";"):
                    layer = tech.other_layer(word, layer)
        else:
            return at


def merge_segments(items):
    """Join collinear wires of one kind that touch or overlap, and drop points that such a wire covers"""
    lines = defaultdict(list)
    points = []
    kept = []
    for item in items:
        if item[0] != "seg":
            kept.append(item)
            continue
        kind, (x1, y1, e1), (x2, y2, e2) = item[:-2], item[-2], item[-1]
        if e1 is not None or e2 is not None:
            kept.append(item)
        elif (x1, y1) == (x2, y2):
            points.append(item)
        elif y1 == y2:
            lines[(kind, "h", y1)].append((min(x1, x2), max(x1, x2)))
        elif x1 == x2:
            lines[(kind, "v", x1)].append((min(y1, y2), max(y1, y2)))
        else:
            kept.append(item)
    merged = defaultdict(list)
    for key, spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            else:
                merged[key].append((low, high))
                low, high = start, end
        merged[key].append((low, high))
    for item in points:
        kind, x, y = item[:-2], item[-2][0], item[-2][1]
        covered = any(low <= x <= high for low, high in merged.get((kind, "h", y), ())) or \
            any(low <= y <= high for low, high in merged.get((kind, "v", x), ()))
        if not covered:
            kept.append(item)
    for (kind, direction, fixed), spans in merged.items():
        for low, high in spans:
            ends = ((low, fixed, None), (high, fixed, None)) if direction == "h" else \
                ((fixed, low, None), (fixed, high, None))
            kept.append(kind + ends)
    return Counter(kept)


def read_net(words, special, tech):
    """Connections, other properties and shapes of one net statement"""
    connections = Counter()
    properties = []
    items = []
    at = 2
    count = len(words)
    while at < count and words[at] in ("(", "MUSTJOIN"):
        if words[at] == "MUSTJOIN":
            at += 1
        end = words.index(")", at)
        connections[tuple(words[at + 1:end])] += 1
        at = end + 1
    while at < count:
        if words[at] != "+":
            raise DefError(f"'+' expected in net {words[1]}, read '{words[at]}'")
        keyword = words[at + 1]
        if keyword in WIRING:
            at = read_wiring(words, at + 2, keyword, special, tech, items)
        elif special and keyword in ("RECT", "POLYGON"):
            layer = words[at + 2]
            at += 3
            points = []
            while at < count and words[at] == "(":
                point, at = read_point(words, at, points[-1] if points else (0, 0))
                points.append(point[:2])
            items.append((keyword.lower(), layer) + tuple(points))
        elif special and keyword == "VIA":
            via = words[at + 2]
            at += 3
            orient = "N"
            if words[at] in ORIENTS:
                orient = words[at]
                at += 1
            while at < count and words[at] == "(":
                point, at = read_point(words, at, (0, 0))
                items.append(("via", via, "VIA", None, orient, point[0], point[1]))
        else:
            end = at + 2
            while end < count and words[end] != "+":
                end += 1
            properties.append(tuple(words[at + 1:end]))
            at = end
    return connections, tuple(properties), merge_segments(items)


def item_layers(item, tech):
    if item[0] == "via":
        return tech.via_layers(item[1])
    return [item[1]]


def compare(start, result, tech):
    """Changed nets of both sections, with what changed and on which layers"""
    changes = []
    for section in ("SPECIALNETS", "NETS"):
        special = section == "SPECIALNETS"
        before, after = start[section], result[section]
        for name in sorted(set(before) | set(after)):
            old, new = before.get(name), after.get(name)
            if old == new:
                continue
            what = []
            layers = set()
            if old is None or new is None:
                what.append("added" if old is None else "removed")
                for item in read_net(new or old, special, tech)[2]:
                    layers.update(item_layers(item, tech))
            else:
                old_connections, old_properties, old_items = read_net(old, special, tech)
                new_connections, new_properties, new_items = read_net(new, special, tech)
                if old_connections != new_connections:
                    what.append("connections")
                if old_properties != new_properties:
                    what.append("properties")
                if old_items != new_items:
                    what.append("routing")
                    for item in (old_items - new_items) + (new_items - old_items):
                        layers.update(item_layers(item, tech))
            changes.append((section, name, what, layers))
    return changes


def main():
    parser = argparse.ArgumentParser(description="Compares the nets of two DEFs and names the layers whose wiring differs")
    parser.add_argument("start", help="start DEF")
    parser.add_argument("result", help="DEF to compare with it")
    parser.add_argument("--lef", action="append", default=[], help="LEF with layers and vias, repeatable")
    parser.add_argument("--allowed", help="file of the nets that may change, one name a line, as in the DEF")
    parser.add_argument("--report", help="tab-separated list of the changed nets")
    args = parser.parse_args()

    try:
        start_nets, start_vias, start_other = read_def(args.start)
        result_nets, result_vias, result_other = read_def(args.result)
        tech = Tech(args.lef, {**start_vias, **result_vias})
        changes = compare(start_nets, result_nets, tech)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"{STAGE}: ERROR {error}")
        return 2

    # Report the changed nets and layers
    print(f"{STAGE}: {len(start_nets['NETS'])} and {len(result_nets['NETS'])} nets, "
          f"{len(start_nets['SPECIALNETS'])} and {len(result_nets['SPECIALNETS'])} special nets read")
    changed = [change for change in changes if change[2]]
    rewritten = [change for change in changes if not change[2]]
    for section, name, what, layers in changed:
        kind = "special net" if section == "SPECIALNETS" else "net"
        print(f"{STAGE}: {kind} {name}: {', '.join(what)}" + (f" on {' '.join(sorted(layers, key=tech.rank))}" if layers else ""))
    if rewritten:
        names = " ".join(change[1] for change in rewritten[:10]) + (" ..." if len(rewritten) > 10 else "")
        print(f"{STAGE}: {len(rewritten)} nets written differently with the same connections and shapes: {names}")
    layers = set().union(*(change[3] for change in changed)) if changed else set()
    rerouted = sum(1 for change in changed if "routing" in change[2] or ("added" in change[2] and change[3]))
    print(f"{STAGE}: {len(changed)} nets changed, {rerouted} of them in their wiring")
    print(f"{STAGE}: layers changed: {' '.join(sorted(layers, key=tech.rank)) or 'none'}")
    unknown = layers - set(tech.order)
    if unknown:
        print(f"{STAGE}: ERROR layers missing from the LEF: {' '.join(sorted(unknown))}")
        return 2
    sections = sorted(name for name in set(start_other) | set(result_other)
                      if start_other.get(name) != result_other.get(name) and name not in ("NETS", "SPECIALNETS"))
    for name in sections:
        print(f"{STAGE}: section {name} differs")
    if args.report:
        with open(args.report, "w") as file:
            for section, name, what, layers in changed:
                file.write(f"{section}\t{name}\t{','.join(what)}\t{' '.join(sorted(layers, key=tech.rank))}\n")

    # Fail on a net outside the allowed list, or on any other difference
    if args.allowed is None:
        return 0
    with open(args.allowed) as file:
        allowed = {line.strip() for line in file if line.strip() and not line.startswith("#")}
    outside = [change for change in changed if change[1] not in allowed]
    for section, name, what, layers in outside:
        print(f"{STAGE}: FAIL {name} changed ({', '.join(what)}) and is not allowed")
    if sections:
        print(f"{STAGE}: FAIL sections other than the nets differ: {' '.join(sections)}")
    if outside or sections:
        return 1
    print(f"{STAGE}: pass, only allowed nets changed ({len(changed)} of {len(allowed)} allowed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
