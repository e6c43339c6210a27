#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 4
BALANCE = 0.02
CELL_PREFIX = "sky130_fd_sc_hd__"
CELL_MODELS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = [ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
               ROOT / "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
TOKEN = re.compile(r"(//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)", re.S)


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def run(arguments, log, work, timeout):
    """Exit code of a command, killed with its children at the time-out."""
    process = subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT, cwd=work, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CheckError(f"simulation timed out after {timeout} s")


def cell_outputs(paths):
    """Output pins of every module in the given model files."""
    outputs = {}
    for path in paths:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?((?:\w+\s*,\s*)*\w+)", match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs.setdefault(match.group(1), set()).update(names)
    return outputs


def tokens(text):
    for match in TOKEN.finditer(text):
        comment, escaped, name, number, other = match.groups()
        if not comment:
            yield escaped or name or number or other


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endcelldefine"):
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise CheckError(f"statement without an end: {' '.join(statement[:8])}")


def net_name(items):
    """Single net from a pin's tokens, or None for a bus, a constant or nothing."""
    if len(items) == 1 and re.match(r"[A-Za-z_]", items[0]):
        return items[0]
    if len(items) == 4 and items[1] == "[" and items[3] == "]" and items[2].isdigit():
        return f"{items[0]}[{items[2]}]"
    return None


def read_netlist(path, outputs):
    module = None
    ports = {}
    instances = {}
    drivers = {}
    aliases = {}
    for statement in statements(path.read_text(errors="replace")):
        head = statement[0]
        if head == "module":
            if module is not None:
                raise CheckError(f"second module {statement[1]}, expected one flat module")
            module = statement[1]
        elif head in ("input", "output", "inout"):
            rest = statement[1:]
            bits = [None]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                bits = range(min(high, low), max(high, low) + 1)
                rest = rest[5:]
            for name in [item for item in rest if item != ","]:
                for bit in bits:
                    ports[name if bit is None else f"{name}[{bit}]"] = head
        elif head in ("wire", "supply0", "supply1"):
            continue
        elif head == "assign":
            # Take a plain connection of one net to another as an alias
            if "=" not in statement:
                raise CheckError(f"unparsed assign: {' '.join(statement)}")
            split = statement.index("=")
            target, source = net_name(statement[1:split]), net_name(statement[split + 1:])
            if target is None or source is None:
                raise CheckError(f"assign statements other than one net to another are not handled: "
                                 f"{' '.join(statement)}")
            aliases[target] = source
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            cell, name = statement[0], statement[1]
            if cell not in outputs:
                raise CheckError(f"no model for cell {cell} of {name}")
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ",":
                    index += 1
                    continue
                if statement[index] != "." or statement[index + 2] != "(":
                    raise CheckError(f"unparsed pin list of {name}")
                pin = statement[index + 1]
                depth, end = 1, index + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[end], 0)
                    end += 1
                pins[pin] = net_name(statement[index + 3:end - 1])
                index = end
            instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in outputs[cell] and net is not None:
                    if net in drivers:
                        raise CheckError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
        else:
            raise CheckError(f"unparsed statement: {' '.join(statement[:12])}")
    if module is None:
        raise CheckError("no module")

    # Give each aliased net the driver of its source
    for target, source in aliases.items():
        for _ in range(len(aliases) + 1):
            if source not in aliases:
                break
            source = aliases[source]
        if source in drivers:
            drivers[target] = drivers[source]
        elif ports.get(source) == "input":
            aliases[target] = source
        else:
            raise CheckError(f"assign of {target} from {source}, which has no driver")
    return module, ports, instances, drivers


def kind_of(cell):
    """Role of a cell on a scan or clock path."""
    base = re.sub(r"_\d+$", "", cell[len(CELL_PREFIX):]) if cell.startswith(CELL_PREFIX) else cell
    if re.fullmatch(r"s?e?df[a-z]*", base):
        return "scan_flop" if base.startswith("sdf") or base.startswith("sedf") else "flop"
    if re.fullmatch(r"dlx[a-z]*|dlrt[a-z]*", base):
        return "latch"
    if re.fullmatch(r"buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|bufbuf|lpflow_clkbufkapwr", base):
        return "buffer"
    if re.fullmatch(r"inv|clkinv|clkinvlp|bufinv", base):
        return "inverter"
    if re.fullmatch(r"s?dlclkp", base):
        return "clock_gate"
    return "other"


def clock_port(net, ports, instances, drivers):
    """Clock port and inversion behind a clock pin."""
    inverted = 0
    for _ in range(64):
        if ports.get(net) == "input":
            return net, inverted
        if net not in drivers:
            break
        name, _pin = drivers[net]
        cell, pins = instances[name]
        kind = kind_of(cell)
        if kind == "inverter":
            inverted ^= 1
            net = pins.get("A")
        elif kind == "buffer":
            net = pins.get("A")
        elif kind == "clock_gate":
            net = pins.get("CLK")
        else:
            break
    return None, inverted


def buffered_port(net, ports, instances, drivers):
    """Input port behind a net, through buffers and pairs of inverters, or None."""
    inverted = 0
    for _ in range(64):
        if ports.get(net) == "input":
            return net if not inverted else None
        if net not in drivers:
            return None
        cell, pins = instances[drivers[net][0]]
        if kind_of(cell) not in ("buffer", "inverter"):
            return None
        inverted ^= int(kind_of(cell) == "inverter")
        net = pins.get("A")
    return None


def trace_chain(chain, ports, instances, drivers):
    """Elements from scan_in to scan_out, found by walking back from scan_out."""
    net = f"scan_out[{chain}]"
    if ports.get(net) != "output":
        raise CheckError(f"no output port {net}")
    elements = []
    inverted = 0
    seen = set()
    reached = net
    gate = None
    while True:
        if ports.get(net) == "input":
            if net != f"scan_in[{chain}]":
                raise CheckError(f"chain {chain} starts at port {net}")
            break
        if net is None:
            raise CheckError(f"chain {chain} is cut at {reached}, which has no net or a constant "
                             f"({len(elements)} elements from scan_out)")
        if net not in drivers:
            raise CheckError(f"chain {chain} is cut at {reached}: net {net} has no driver "
                             f"({len(elements)} elements from scan_out)")
        name, pin = drivers[net]
        if name in seen:
            raise CheckError(f"chain {chain} loops at {name}")
        seen.add(name)
        cell, pins = instances[name]
        kind = kind_of(cell)
        if pin == "Q_N":
            inverted ^= 1
        if kind == "scan_flop" and pin in ("Q", "Q_N"):
            elements.append(("flop", name, pins))
            net, reached = pins.get("SCD"), f"{name}.SCD"
        elif kind == "latch" and pin in ("Q", "Q_N"):
            elements.append(("latch", name, pins))
            net, reached = pins.get("D"), f"{name}.D"
        elif kind in ("buffer", "inverter"):
            inverted ^= int(kind == "inverter")
            net, reached = pins.get("A"), f"{name}.A"
        elif re.fullmatch(CELL_PREFIX + r"and2_\d+", cell) and "scan_en" in (
                buffered_port(pins.get("A"), ports, instances, drivers),
                buffered_port(pins.get("B"), ports, instances, drivers)):
            # The gate that holds scan_out low in functional use
            other = "B" if buffered_port(pins.get("A"), ports, instances, drivers) == "scan_en" else "A"
            net, reached = pins.get(other), f"{name}.{other}"
            if gate is None:
                gate = (name, net)
        else:
            raise CheckError(f"chain {chain} is cut at {reached}: net {net} is driven by {cell} {name}.{pin}")
    elements.reverse()
    return elements, inverted, gate


def check_crossings(chain, elements, ports, instances, drivers):
    """Domains along a chain, with a lockup latch at every change of clock."""
    previous = None
    latch = None
    crossings = []
    for kind, name, pins in elements:
        clock_pin = "GATE_N" if "GATE_N" in pins else "GATE" if kind == "latch" else "CLK_N" if "CLK_N" in pins else "CLK"
        port, inverted = clock_port(pins.get(clock_pin), ports, instances, drivers)
        if port is None:
            raise CheckError(f"no clock port behind {name}.{clock_pin}")
        if kind == "latch":
            latch = (name, port, inverted ^ (clock_pin == "GATE_N"))
            continue
        if previous is not None and port != previous:
            if latch is None:
                raise CheckError(f"chain {chain} goes from {previous} to {port} at {name} with no lockup latch")
            # The latch must hold the launching flop's bit while that clock is high
            if latch[1] != previous or latch[2] != 1:
                raise CheckError(f"chain {chain}: lockup latch {latch[0]} is not open on low {previous}")
            crossings.append(f"{previous} to {port} through {latch[0]}")
        previous = port
        latch = None
    return crossings


def verilog_name(net):
    """Net as a hierarchical reference below the design instance."""
    match = re.fullmatch(r"([A-Za-z_][\w$]*)(\[\d+\])?", net)
    if match:
        return f"dut.{net}"
    return f"dut.\\{net} "


def run_simulation(work, netlist, cycles, functional, chain_ends, seed, timeout):
    command = os.environ.get("SIM_CMD", "").strip()
    if not command:
        raise CheckError("SIM_CMD is not set (the simulator command that compiles and runs, from tools/tools.mk)")
    sources = [CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v", *SRAM_MODELS,
               netlist, ROOT / "scripts/scan_shift_tb.sv"]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing {source}")
    (work / "chain_ends.svh").write_text("".join(f"assign chain_end[{chain}] = {verilog_name(net)};\n"
                                                 for chain, net in enumerate(chain_ends)))
    file_list = work / "files.f"
    file_list.write_text(f"+define+FUNCTIONAL\n+define+UNIT_DELAY=#0\n+incdir+{work}\n" +
                         "".join(f"{source}\n" for source in sources))
    trace = work / "trace.txt"
    functional_trace = work / "functional.txt"
    trace.unlink(missing_ok=True)
    functional_trace.unlink(missing_ok=True)
    arguments = shlex.split(command) + ["-f", str(file_list), "--top", "scan_shift_tb",
                                        f"+cycles={cycles}", f"+seed={seed}", f"+trace={trace}",
                                        f"+functional={functional}", f"+functional_trace={functional_trace}"]
    say(f"simulating {cycles} clocks, log in {work / 'sim.log'}")
    with open(work / "sim.log", "w") as log:
        returncode = run(arguments, log, work, timeout)
    log_text = (work / "sim.log").read_text(errors="replace")
    for line in log_text.splitlines():
        if line.startswith("scan_shift_tb:"):
            say(line)
    if returncode != 0:
        print("\n".join(log_text.splitlines()[-20:]))
        raise CheckError(f"simulator exited with {returncode}")
    if "scan_shift_tb: done" not in log_text or not trace.is_file():
        raise CheckError("simulation ended without finishing the shift")
    raised = re.search(r"^scan_shift_tb: functional done, scan_out rose (\d+) times$", log_text, re.M)
    if not raised or not functional_trace.is_file():
        raise CheckError("simulation ended without finishing the functional phase")
    rows = []
    for number, line in enumerate(trace.read_text().splitlines()):
        match = re.fullmatch(r"(\d+) ([01]{4}) ([01xzXZ]{4})", line.strip())
        if not match or int(match.group(1)) != number:
            raise CheckError(f"unparsed trace line {number + 1}: {line!r}")
        rows.append((match.group(2)[::-1], match.group(3)[::-1].lower()))
    if len(rows) != cycles:
        raise CheckError(f"trace has {len(rows)} of {cycles} clocks")
    functional_rows = []
    for number, line in enumerate(functional_trace.read_text().splitlines()):
        match = re.fullmatch(r"(\d+) ([01xzXZ]{4}) ([01xzXZ]{4}) ([01xzXZ]{4})", line.strip())
        if not match or int(match.group(1)) != number:
            raise CheckError(f"unparsed functional trace line {number + 1}: {line!r}")
        functional_rows.append(tuple(match.group(index)[::-1].lower() for index in (2, 3, 4)))
    if len(functional_rows) != functional:
        raise CheckError(f"functional trace has {len(functional_rows)} of {functional} clocks")
    return rows, functional_rows, int(raised.group(1))


def delay_of(driven, seen, inverted, margin):
    """Shifts after which seen repeats driven (exactly, over at least margin bits), or None."""
    expected = ["10"[int(bit)] if inverted else bit for bit in driven]
    for delay in range(len(driven) - margin + 1):
        if all(seen[cycle] == expected[cycle - delay] for cycle in range(delay, len(driven))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist, then check "
                                                 "that scan_out stays low in functional use.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--margin", type=int, default=128, help="bits compared beyond each chain's length")
    parser.add_argument("--functional", type=int, default=8000,
                        help="clocks of functional use with scan_en low, after the shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for the simulation")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop (never a pass)")
    arguments = parser.parse_args()

    try:
        # Read the netlist and the cell models
        if not arguments.netlist.is_file():
            raise CheckError(f"no netlist {arguments.netlist}")
        models = [CELL_MODELS / "sky130_fd_sc_hd.v", *SRAM_MODELS]
        for model in models:
            if not model.is_file():
                raise CheckError(f"missing {model}")
        outputs = cell_outputs(models)
        say(f"reading {arguments.netlist}")
        module, ports, instances, drivers = read_netlist(arguments.netlist, outputs)
        flops = {name for name, (cell, _pins) in instances.items() if kind_of(cell) in ("flop", "scan_flop")}
        say(f"{module}: {len(instances)} instances, {len(flops)} flops")

        # Trace each chain back from its output
        lengths = []
        inversions = []
        chain_ends = []
        on_chain = {}
        failures = 0
        for chain in range(CHAINS):
            elements, inverted, gate = trace_chain(chain, ports, instances, drivers)

            # Watch the gate's input, or the last flop where the gate is missing
            if gate is None:
                failures += 1
                say(f"chain {chain}: MISMATCH, scan_out[{chain}] is reached through no gate with scan_en")
                last = next((pins for kind, _name, pins in reversed(elements) if kind == "flop"), {})
                if last.get("Q") is None:
                    raise CheckError(f"chain {chain} has no gate with scan_en and no flop output to watch")
                gate = ("no gate", last["Q"])
            chain_ends.append(gate[1])
            chain_flops = [name for kind, name, _pins in elements if kind == "flop"]
            latches = [name for kind, name, _pins in elements if kind == "latch"]
            for name in chain_flops:
                if name in on_chain:
                    raise CheckError(f"{name} is on chains {on_chain[name]} and {chain}")
                on_chain[name] = chain
            crossings = check_crossings(chain, elements, ports, instances, drivers)
            lengths.append(len(chain_flops))
            inversions.append(inverted)
            say(f"chain {chain}: {len(chain_flops)} flops, {len(latches)} latches, "
                f"{'inverting' if inverted else 'non-inverting'}, first {chain_flops[0] if chain_flops else '-'}, "
                f"last {chain_flops[-1] if chain_flops else '-'}, gated by {gate[0]}")
            for crossing in crossings:
                say(f"chain {chain}: clock changes from {crossing}")
            if not chain_flops:
                raise CheckError(f"chain {chain} holds no flop")

        # Set the unused spare flops apart: each has its clock tied and sits on no chain. A spare flop that
        # a metal fix has put to use has a clock and must sit on a chain like any other flop.
        spares = []
        used_spares = []
        for name in sorted(name for name in flops if name.startswith("spare_")):
            clock = instances[name][1].get("CLK")
            driver = drivers.get(clock)
            if driver is not None and "__conb_" in instances[driver[0]][0]:
                if name in on_chain:
                    raise CheckError(f"unused spare flop {name} is on chain {on_chain[name]}")
                spares.append(name)
            elif name not in on_chain:
                raise CheckError(f"spare flop {name} has a clock but sits on no chain")
            else:
                used_spares.append(name)
        if spares:
            say(f"{len(spares)} spare flops off the chains, each with its clock tied")
        if used_spares:
            say(f"{len(used_spares)} spare flops in use, each on a chain: "
                + ", ".join(f"{name} (chain {on_chain[name]})" for name in used_spares))

        # Check full scan and balance
        missing = sorted(flops - set(on_chain) - set(spares))
        if missing:
            raise CheckError(f"{len(missing)} flops on no chain, such as {', '.join(missing[:5])}")
        spread = (max(lengths) - min(lengths)) / max(lengths)
        say(f"lengths {lengths}, {sum(lengths)} flops in all, spread {100 * spread:.2f}% of the longest")
        if spread > BALANCE:
            raise CheckError(f"chains differ by more than {100 * BALANCE:.0f}%")
        if arguments.trace_only:
            raise CheckError("--trace-only: no simulation was run")

        # Shift a pseudo-random pattern through all chains at once
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        cycles = max(lengths) + arguments.margin
        if arguments.functional < 1:
            raise CheckError("--functional must be at least 1 clock")
        rows, functional_rows, raised = run_simulation(work, arguments.netlist.resolve(), cycles, arguments.functional,
                                                       chain_ends, arguments.seed, arguments.timeout)

        # Compare each output with its input, delayed by the traced length
        for chain in range(CHAINS):
            driven = [row[0][chain] for row in rows]
            seen = [row[1][chain] for row in rows]
            delay = delay_of(driven, seen, inversions[chain], arguments.margin)
            compared = cycles - lengths[chain]
            unknown = sum(bit not in "01" for bit in seen[lengths[chain]:])
            if delay == lengths[chain]:
                say(f"chain {chain}: scan_out[{chain}] repeats scan_in[{chain}] after {delay} clocks, {compared} bits compared")
            else:
                failures += 1
                found = f"after {delay} clocks" if delay is not None else "at no delay"
                say(f"chain {chain}: MISMATCH, expected the pattern after {lengths[chain]} clocks, found it {found} "
                    f"({unknown} unknown bits in the compared window)")
        # Hold every scan_out at 0 in functional use, while the chain ends toggle behind their gates.
        # The SDC's false path from scan_en to scan_out in mode func rests on this.
        for chain in range(CHAINS):
            samples = [bit for row in functional_rows for bit in (row[0][chain], row[1][chain])]
            high = sum(bit != "0" for bit in samples)
            ends = [row[2][chain] for row in functional_rows]
            toggles = sum(1 for before, after in zip(ends, ends[1:]) if {before, after} == {"0", "1"})
            if high:
                failures += 1
                first = next(index for index, bit in enumerate(samples) if bit != "0") // 2
                say(f"chain {chain}: MISMATCH, scan_out[{chain}] is not 0 in {high} of {len(samples)} samples "
                    f"with scan_en low, first in clock {first}")
            elif toggles == 0:
                failures += 1
                say(f"chain {chain}: the chain end {chain_ends[chain]} never toggled in {len(ends)} functional "
                    f"clocks, so its gate was not exercised")
            else:
                say(f"chain {chain}: scan_out[{chain}] held 0 over {len(samples)} samples in {len(ends)} functional "
                    f"clocks, while its chain end toggled {toggles} times")
        if raised:
            failures += 1
            say(f"scan_out rose {raised} times between samples in functional use")
        if failures:
            raise CheckError(f"{failures} failures of the shift or of scan_out in functional use")
    except (CheckError, OSError) as error:
        say(f"FAIL: {error}")
        return 1

    say(f"PASS: {CHAINS} chains of {', '.join(map(str, lengths))} flops shift, and every scan_out held 0 "
        f"for {arguments.functional} functional clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
