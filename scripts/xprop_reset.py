#!/usr/bin/env python3
# Reset X-propagation check

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts/xprop_reset_tb.sv"
PAUSE_REVISION = 0x0301
BASE_PAUSE_REVISION = 0x0400
PAUSE_COPIES = ("clip_pause", "staged_clip_pause", "hold_clip_pause")


class CheckError(Exception):
    pass


def say(text):
    print(f"xprop_reset: {text}", flush=True)


def run(arguments, log, work, timeout):
    """Exit code of a command, killed with its children at the time-out."""
    process = subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT, cwd=work, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CheckError(f"simulation timed out after {timeout} s")


def rtl_sources(replacements, design_file):
    design = json.loads((ROOT / design_file).read_text())
    sources = [ROOT / name for name in design["files"]] + sorted((ROOT / "tb/models").glob("*.v"))
    for original, copy in replacements.items():
        if original not in sources:
            raise CheckError(f"{original} is not a source of the design")
        sources[sources.index(original)] = copy
        say(f"using {copy} in place of {original.relative_to(ROOT)}")
    return sources, []


def read_revision(sources):
    """REVISION word of the register file among the sources, and whether it has the clip_pause output."""
    files = [source for source in sources if source.name == "register_file.sv"]
    if len(files) != 1:
        raise CheckError(f"{len(files)} register_file.sv among the design's sources, one expected")
    text = files[0].read_text()
    fields = {}
    for field in ("MAJOR", "MINOR"):
        match = re.search(rf"REVISION_{field}\s*=\s*8'd(\d+)", text)
        if not match:
            raise CheckError(f"no REVISION_{field} in {files[0]}")
        fields[field] = int(match.group(1))
    has_pause = re.search(r"output\s+logic\s+clip_pause\b", text) is not None
    return (fields["MAJOR"] << 8) | fields["MINOR"], has_pause, files[0]


def find_pause_flop(netlist, spare_map):
    """Spare flop that the spare map makes the active clip_pause bit, checked against the netlist."""
    if spare_map is None:
        raise CheckError("a release 3.1 netlist needs --spare-map, the metal fix's spare map (tag v3.1)")
    if not spare_map.is_file():
        raise CheckError(f"no spare map {spare_map}")
    rows = [line.split("\t") for line in spare_map.read_text().splitlines() if line.strip() and not line.startswith("#")]
    outputs = [row[:3] for row in rows if len(row) >= 4 and row[3] == "u_register_file.clip_pause" and row[1] == "Q"]
    if len(outputs) != 1:
        raise CheckError(f"{spare_map.name} gives {len(outputs)} Q pins for u_register_file.clip_pause, one expected")
    instance, _pin, net = outputs[0]
    text = netlist.read_text()
    match = re.search(rf"^\s*(\S+)\s+{re.escape(instance)}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise CheckError(f"active clip_pause bit expected, but the netlist has no {instance} (from {spare_map.name})")
    cell, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    if not re.search(r"__s?df", cell) or pins.get("Q") != net:
        raise CheckError(f"active clip_pause bit expected, but {instance} is a {cell} with Q on "
                         f"{pins.get('Q', 'nothing')}, not a flop driving {net}")
    loads = len(re.findall(rf"\.\w+\(\s*{re.escape(net)}\s*\)", text)) - 1
    if loads < 1:
        raise CheckError(f"{instance} drives {net}, which has no load")
    say(f"netlist: active clip_pause is {instance} ({cell}), Q on {net} with {loads} loads")
    return f"dut.{instance}.Q"


def netlist_copies(netlist):
    """Check that a synthesized netlist keeps the three clip_pause registers under their names."""
    text = netlist.read_text()
    for name in PAUSE_COPIES:
        net = f"\\u_register_file.{name} "
        if not re.search(rf"\.Q\(\s*{re.escape(net)}\)", text):
            raise CheckError(f"netlist: no flop drives {net.strip()}, so the {name} register cannot be looked at")
        say(f"netlist: {name} is the flop on {net.strip()}")
    return ["+define+BASE_CLIP_PAUSE"]


def netlist_sources(netlist):
    cells = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    # Take only the memories from tb/models, because its clock gate model would clash with the cell library's
    sources = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v",
               ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
               ROOT / "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", netlist]
    return sources, ["+define+FUNCTIONAL", "+define+UNIT_DELAY=#0", "+define+XPROP_NETLIST"]


def simulate(label, sources, defines, work, timeout):
    command = os.environ.get("SIM_CMD", "").strip()
    if not command:
        raise CheckError("SIM_CMD is not set (the simulator command that compiles and runs, from tools/tools.mk)")
    sources = sources + [BENCH]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"{label}: missing {source}")
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{line}\n" for line in defines + [str(source) for source in sources]))
    log_path = work / "sim.log"
    say(f"{label}: simulating {len(sources)} files, log in {log_path}")
    with open(log_path, "w") as log:
        returncode = run(shlex.split(command) + ["-f", str(file_list), "--top", "xprop_reset_tb"], log, work, timeout)
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if "xprop_reset_tb:" in line:
            say(f"{label}: {line[line.index('xprop_reset_tb:') + len('xprop_reset_tb:'):].strip()}")
    passed = any(line.startswith("xprop_reset_tb: PASS") for line in lines)
    if returncode != 0 or not passed:
        if not any("xprop_reset_tb: FAIL" in line for line in lines):
            print("\n".join(lines[-20:]))
        raise CheckError(f"{label}: {'unknown outputs' if returncode else 'no result line'}, "
                         f"simulator exit {returncode}")


def main():
    parser = argparse.ArgumentParser(description="Four-state run through both resets and each alone; no control output, "
                                                 "no bit of a CONTROL, STATUS, CLIP_COUNT or REVISION read, and not the "
                                                 "active clip_all bit, may be unknown. CONTROL must read its reset value "
                                                 "and REVISION the register file's. From revision 3.1 the active "
                                                 "clip_pause bit must read zero after the resets, and it is set by a "
                                                 "write, a commit and a take before each reset alone: the pixel reset "
                                                 "must clear it at its first pixel clock and the APB reset keep it.")
    parser.add_argument("--netlist", type=Path, help="also run this netlist with the cell library's models")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="simulate COPY in place of the design source SOURCE (a path from the project root)")
    parser.add_argument("--design", default="design.json", help="design description whose RTL runs, from the project root")
    parser.add_argument("--spare-map", type=Path,
                        help="spare map that names the netlist's active clip_pause flop")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/xprop_reset")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each simulation")
    arguments = parser.parse_args()

    failures = []
    runs = []
    base_pause = False
    try:
        replacements = {}
        for item in arguments.replace:
            original, _, copy = item.partition("=")
            if not copy:
                raise CheckError(f"--replace takes SOURCE=COPY, not {item}")
            replacements[ROOT / original] = Path(copy).resolve()
        sources, defines = rtl_sources(replacements, arguments.design)

        # Expect the clip_pause bit from revision 3.1 on, and require it where expected
        revision, has_pause, register_file = read_revision(sources)
        expect_pause = revision >= PAUSE_REVISION
        say(f"{arguments.design}: REVISION 0x{revision:04x} from {register_file}, "
            f"{'with' if expect_pause else 'no'} active clip_pause bit expected")
        if expect_pause != has_pause:
            raise CheckError(f"revision 0x{revision:04x}, but the register file {'lacks' if expect_pause else 'has'} "
                             f"a clip_pause output")
        common = [f"+define+EXPECTED_REVISION={revision}"]
        base_pause = revision >= BASE_PAUSE_REVISION
        pause = ["+define+ACTIVE_CLIP_PAUSE=dut.u_register_file.clip_pause"] if expect_pause else []
        if base_pause:
            pause = ["+define+BASE_CLIP_PAUSE"]
        runs.append(("rtl", sources, defines + common + pause))
        if arguments.netlist:
            if not arguments.netlist.is_file():
                raise CheckError(f"no netlist {arguments.netlist}")
            sources, defines = netlist_sources(arguments.netlist.resolve())
            if base_pause:
                pause = netlist_copies(arguments.netlist)
            elif expect_pause:
                pause = [f"+define+ACTIVE_CLIP_PAUSE={find_pause_flop(arguments.netlist, arguments.spare_map)}"]
            runs.append(("netlist", sources, defines + common + pause))
    except (CheckError, OSError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1

    # Run the RTL, then the netlist
    for label, sources, defines in runs:
        try:
            simulate(label, sources, defines, arguments.work.resolve() / label, arguments.timeout)
            say(f"{label}: pass")
        except (CheckError, OSError) as error:
            say(f"{label}: fail ({error})")
            failures.append(label)

    ran = ", ".join(label for label, _sources, _defines in runs)
    if failures:
        say(f"FAIL: unknown outputs, reads or active bits, a wrong read or active bit, or a failed write or take, "
            f"in {', '.join(failures)} (ran {ran})")
        return 1
    if base_pause:
        say(f"PASS: no control output, read data, flag or clip_pause copy unknown after the resets, the flags low "
            f"from the second pixel clock of each pixel reset, CONTROL and REVISION 0x{revision:04x} as expected, "
            f"a committed clip_pause cleared in the active bank by the pixel reset and kept by the APB reset, the "
            f"staged bit cleared by the APB reset, the hold bit kept by both (ran {ran})")
    elif expect_pause:
        say(f"PASS: no control output, read data or active clip_all and clip_pause bits unknown after the resets, "
            f"CONTROL and REVISION 0x{revision:04x} as expected, a committed clip_pause cleared by the pixel reset "
            f"and kept by the APB reset (ran {ran})")
    else:
        say(f"PASS: no control output, read data or active clip_all bit unknown after the resets, CONTROL and "
            f"REVISION 0x{revision:04x} as expected (ran {ran})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
