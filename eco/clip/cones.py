#!/usr/bin/env python3
"""Patch of the clipped-pixel count, from the synthesized changed RTL"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
SEQUENTIAL = re.compile(r"__(s?e?df|dl)")
CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")

# Registers that the change adds, by name in the synthesized netlist
NEW_REGISTERS = re.compile(r"^(u_clip_counter\.|u_register_file\.status_(hold|copy)\[(19|[2-3]\d|4[0-2])\])")

# Read data bits that CLIP_COUNT adds to, against the STATUS copy's bits
READ_BITS = {bit: 19 + bit for bit in range(20)}
READ_BITS.update({24 + bit: 39 + bit for bit in range(4)})


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def escaped(name):
    """Name as the database holds a hierarchical name, with its brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def new_net(net):
    return f"net:eco_clip{net}" if re.match(r"^_\d+_$", net) else f"net:{escaped(net)}"


def base(name):
    return re.sub(r"\$_\w+$", "", name)


def read_netlist(path):
    """Cells by name: master and pin nets; and the driver of each net."""
    text = open(path).read()
    cells = {}
    drivers = {}
    for master, name, body in CELL.findall(text):
        name = clean(name)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    inputs = set()
    for high, low, name in INPUT.findall(text):
        if high:
            inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            inputs.add(name)
    return cells, drivers, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"cones: reading {args.synth}")
    cells, drivers, inputs = read_netlist(args.synth)
    print(f"cones: reading {args.start}")
    start_cells, _, _ = read_netlist(args.start)
    start_by_base = {base(name): name for name, (master, _) in start_cells.items() if SEQUENTIAL.search(master)}
    start_registers = set(start_by_base.values())

    # Find the new registers
    registers = sorted(name for name, (master, _) in cells.items() if SEQUENTIAL.search(master))
    new = [name for name in registers if NEW_REGISTERS.match(name)]
    clash = [name for name in new if base(name) in start_by_base]
    if clash:
        sys.exit(f"cones: new registers already in the start: {clash[:4]}")
    unexpected = [name for name in registers if base(name) not in start_by_base and name not in new]
    if unexpected:
        sys.exit(f"cones: registers missing from the start and not expected: {unexpected[:4]}")
    synth_bases = {base(name) for name in registers}
    missing = [name for name in start_by_base if name not in synth_bases and "lockup" not in name]
    print(f"cones: {len(registers)} registers, {len(new)} new, {len(missing)} of the start not in the synthesis")

    # Walk each new register's data and enable cone back to registers, ports and constants
    lines = []
    copied = {}
    nets = set()

    def reference(net):
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        if net not in drivers:
            if net not in inputs:
                sys.exit(f"cones: net {net} has neither a driver nor a port")
            return f"port:{net}"
        name, pin = drivers[net]
        master, _ = cells[name]
        if name in new:
            nets.add(net)
            return new_net(net)
        if SEQUENTIAL.search(master):
            if base(name) not in start_by_base:
                sys.exit(f"cones: register {name} is not in the start")
            return f"pin:{start_by_base[base(name)]}:{pin}"
        if "__conb_" in master:
            return "const:0" if pin == "LO" else "const:1"
        visit(name)
        nets.add(net)
        return new_net(net)

    def visit(name):
        if name in copied:
            return
        master, pins = cells[name]
        copied[name] = master
        lines.append(f"cell\teco_clip{name}\t{master}")
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                nets.add(net)
                lines.append(f"connect\teco_clip{name}\t{pin}\t{new_net(net)}")
            else:
                lines.append(f"connect\teco_clip{name}\t{pin}\t{reference(net)}")

    # New registers become scan flops, clocked and reset like their neighbours in the synthesis
    scan_masters = {"dfxtp": "sdfxtp", "dfrtp": "sdfrtp"}
    for name in new:
        master, pins = cells[name]
        kind, drive = re.match(r"sky130_fd_sc_hd__(\w+?)_(\d+)$", master).groups()
        if kind not in scan_masters:
            sys.exit(f"cones: no scan twin for {master} ({name})")
        cell = escaped(name)
        lines.append(f"register\t{cell}\tsky130_fd_sc_hd__{scan_masters[kind]}_{drive}")
        for pin, net in sorted(pins.items()):
            if pin == "Q":
                nets.add(net)
                lines.append(f"connect\t{cell}\tQ\t{new_net(net)}")
            elif pin in ("CLK", "RESET_B"):
                peers = sorted(start_by_base[base(other)] for other, (other_master, other_pins) in cells.items()
                               if SEQUENTIAL.search(other_master) and base(other) in start_by_base
                               and other_pins.get(pin) == net)
                if not peers:
                    sys.exit(f"cones: no register of the start shares {pin} of {name}")
                lines.append(f"like\t{cell}\t{pin}\t" + " ".join(peers))
            elif pin == "D":
                lines.append(f"connect\t{cell}\tD\t{reference(net)}")
            else:
                sys.exit(f"cones: unexpected pin {pin} on {name}")

    # Add CLIP_COUNT to the read data and clear the error of a CLIP_COUNT read. The start's read data
    # is zero at this address, so each bit takes an AND-OR of its own next state, and the error an AND.
    wanted = [f"u_register_file.apb_prdata[{bit}]" for bit in READ_BITS]
    wanted += ["u_register_file.apb_pslverr", "u_register_file.apb_pready"]
    for name in wanted:
        if name not in start_by_base:
            sys.exit(f"cones: {name} is not in the start")
    prdata = {bit: start_by_base[f"u_register_file.apb_prdata[{bit}]"] for bit in READ_BITS}
    pslverr = start_by_base["u_register_file.apb_pslverr"]
    pready = start_by_base["u_register_file.apb_pready"]
    patch = [
        ("sel_high", "sky130_fd_sc_hd__nor4_1", {"A": "port:apb_paddr[11]", "B": "port:apb_paddr[10]",
                                                  "C": "port:apb_paddr[9]", "D": "port:apb_paddr[8]",
                                                  "Y": "net:eco_clip_word_high"}),
        ("sel_middle", "sky130_fd_sc_hd__nor3_1", {"A": "port:apb_paddr[7]", "B": "port:apb_paddr[6]",
                                                    "C": "port:apb_paddr[5]", "Y": "net:eco_clip_word_middle"}),
        ("sel_low", "sky130_fd_sc_hd__and4b_1", {"A_N": "port:apb_paddr[2]", "B": "port:apb_paddr[3]",
                                                  "C": "port:apb_paddr[4]", "D": "net:eco_clip_word_high",
                                                  "X": "net:eco_clip_word_low"}),
        ("sel_phase", "sky130_fd_sc_hd__nand2_1", {"A": "port:apb_penable", "B": f"pin:{pready}:Q",
                                                    "Y": "net:eco_clip_setup"}),
        ("sel_read", "sky130_fd_sc_hd__and3b_1", {"A_N": "port:apb_pwrite", "B": "port:apb_psel",
                                                   "C": "net:eco_clip_setup", "X": "net:eco_clip_read"}),
        ("sel", "sky130_fd_sc_hd__and3_1", {"A": "net:eco_clip_word_low", "B": "net:eco_clip_word_middle",
                                             "C": "net:eco_clip_read", "X": "net:eco_clip_select"}),
    ]
    for bit, copy_bit in sorted(READ_BITS.items()):
        source = f"u_register_file.status_copy[{copy_bit}]"
        if source not in nets:
            sys.exit(f"cones: {source} is not a new register's output")
        patch.append((f"read{bit}", "sky130_fd_sc_hd__a21o_1",
                      {"A1": "net:eco_clip_select", "A2": new_net(source), "B1": f"pin:{prdata[bit]}:D",
                       "X": f"net:eco_clip_read_data{bit}"}))
    patch.append(("error", "sky130_fd_sc_hd__and2b_1",
                  {"A_N": "net:eco_clip_select", "B": f"pin:{pslverr}:D", "X": "net:eco_clip_error"}))
    for name, master, pins in patch:
        lines.append(f"cell\teco_clip_gate_{name}\t{master}")
        for pin, ref in sorted(pins.items()):
            lines.append(f"connect\teco_clip_gate_{name}\t{pin}\t{ref}")
    for bit in sorted(READ_BITS):
        lines.append(f"repin\t{prdata[bit]}\tD\tnet:eco_clip_read_data{bit}")
    lines.append(f"repin\t{pslverr}\tD\tnet:eco_clip_error")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    gates = sum(1 for line in lines if line.startswith("cell"))
    print(f"cones: {len(new)} registers, {len(copied)} gates copied, {len(patch)} patch gates, "
          f"{gates + len(new)} cells in {args.out}")


if __name__ == "__main__":
    main()
