#!/usr/bin/env python3
# Proofs for surviving mutants

import argparse
import json
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"
CELL_MODEL = ROOT / "tb/models/sky130_fd_sc_hd__sdlclkp_2.v"
DESIGN = "design.json"
SAMPLE_LINE = "assign sample_access = apb_psel && !(apb_penable && apb_pready);"
SAMPLE_MUTANT = "assign sample_access = apb_psel && !(apb_penable && 1'b0);"
QUAD_ADDRESS_BIT = 21


class ProofError(Exception):
    pass


def say(text):
    print(f"mutant_proofs: {text}", flush=True)


def run(arguments, log, cwd, timeout):
    """Exit code of a command, killed with its children at the time-out."""
    with open(log, "w") as output:
        process = subprocess.Popen(arguments, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.send_signal(signal.SIGKILL)
            process.wait()
            raise ProofError(f"{arguments[0]} timed out after {timeout} s, see {log}")


def design_files(rtl):
    files = json.loads((ROOT / DESIGN).read_text())["files"]
    paths = [rtl / Path(name).name for name in files]
    for path in paths:
        if not path.is_file():
            raise ProofError(f"missing {path}")
    return paths


def read_command(top, sources, defines=()):
    options = " ".join(f"-D {define}" for define in defines)
    return f"read_slang {options} --top {top} --single-unit --ignore-timing " + " ".join(str(path) for path in sources)


def retime_gated_clocks(text):
    """Clock every flop behind a clock gate from the gate's clock, with the gate's enable.

    The gate cell's model latches its enable while the clock is low and ANDs it with the clock, so a
    flop behind it takes a rising edge exactly when the latched enable is high. An enabled flop on
    the free clock does the same, and a model with one clock proves far faster."""
    cells = re.findall(r"(  (?:attribute[^\n]*\n  )*cell (\S+) (\S+)\n(.*?)\n  end\n)", text, re.S)
    latches = {}
    gated = {}
    for _whole, kind, _name, body in cells:
        pins = dict(re.findall(r"connect \\(\S+) (.*)", body))
        if kind == "$dlatch" and "parameter \\EN_POLARITY 0" in body:
            latches[pins["Q"]] = (pins["EN"], pins["D"])
    for _whole, kind, _name, body in cells:
        pins = dict(re.findall(r"connect \\(\S+) (.*)", body))
        if kind == "$and":
            for clock, latch in ((pins["A"], pins["B"]), (pins["B"], pins["A"])):
                if latch in latches and latches[latch][0] == clock:
                    gated[pins["Y"]] = (clock, latches[latch][1])
    retimed = 0
    for whole, kind, _name, body in cells:
        pins = dict(re.findall(r"connect \\(\S+) (.*)", body))
        if kind in ("$dff", "$aldff", "$adff") and pins.get("CLK") in gated:
            clock, enable = gated[pins["CLK"]]
            if "parameter \\CLK_POLARITY 1\n" not in whole:
                raise ProofError(f"flop {_name} behind a clock gate takes the falling edge")
            new = whole.replace(f"cell {kind} ", f"cell {kind}e ", 1)
            new = new.replace(f"    connect \\CLK {pins['CLK']}\n", f"    connect \\CLK {clock}\n    connect \\EN {enable}\n", 1)
            new = new.replace("    parameter \\CLK_POLARITY 1\n", "    parameter \\CLK_POLARITY 1\n    parameter \\EN_POLARITY 1\n", 1)
            text = text.replace(whole, new, 1)
            retimed += 1
    clocks = set(re.findall(r"cell \$(?:dff|aldff|adff|dffe|aldffe|adffe) .*?connect \\CLK (\S+)", text, re.S))
    return text, len(gated), retimed, clocks


def prepare_model(work, name, top, sources, defines=(), retime=False, zero_start=False, timeout=600):
    """Elaborate a proof's model into RTLIL, with free memory data and undriven nets."""
    script = work / f"{name}_model.ys"
    model = work / f"{name}_model.il"
    script.write_text("\n".join([
        read_command(top, sources, defines),
        f"prep -top {top}",
        "flatten",
        "setundef -undriven -anyseq",
        *(["setundef -init -zero"] if zero_start else []),
        "opt_clean",
        f"write_rtlil {model}",
    ]) + "\n")
    if run(["yosys", "-q", "-s", str(script)], work / f"{name}_model.log", work, timeout) != 0:
        raise ProofError(f"{name}: elaboration failed, see {work / (name + '_model.log')}")
    if retime:
        text, gates, retimed, clocks = retime_gated_clocks(model.read_text())
        if gates == 0 or retimed == 0:
            raise ProofError(f"{name}: found {gates} clock gates and {retimed} flops behind them in the model")
        if len(clocks) != 1:
            raise ProofError(f"{name}: the model keeps {len(clocks)} clocks ({', '.join(sorted(clocks))}), expected one")
        model.write_text(text)
        say(f"{name}: {retimed} flops behind {gates} clock gate(s) take {clocks.pop()} with the gate's enable")
    return model


def run_sby(work, name, options, engine, script_lines, timeout):
    """Status of one proof job: PASS, FAIL or an error for anything else."""
    config = work / f"{name}.sby"
    config.write_text("[options]\n" + "".join(f"{line}\n" for line in options) + "\n[engines]\n" + engine + "\n\n"
                      "[script]\n" + "".join(f"{line}\n" for line in script_lines))
    log = work / f"{name}.log"
    run(["sby", "-f", str(config)], log, work, timeout)
    text = log.read_text(errors="replace")
    match = re.search(r"DONE \((\w+), rc=\d+\)", text)
    if not match:
        raise ProofError(f"{name}: the prover gave no verdict, see {log}")
    for line in text.splitlines():
        if "summary:" in line and ("returned" in line or "failed assertion" in line or "successful" in line):
            say(f"{name}: {line.split('summary:', 1)[1].strip()}")
    return match.group(1)


def expect(name, status, wanted, results):
    ok = status == wanted
    results.append(ok)
    say(f"{name}: {status}, {'as expected' if ok else 'expected ' + wanted}")


def pyramid_proofs(work, rtl, results, timeout):
    sources = design_files(rtl) + [CELL_MODEL, FORMAL / "memory_stubs.sv", FORMAL / "pyramid_rows_known.sv"]

    # Prove the lemmas and the mutant's bottom_line by induction on the whole engine
    model = prepare_model(work, "rows_known", "pyramid_rows_known_top", sources, retime=True, timeout=timeout)
    status = run_sby(work, "rows_known", ["mode prove", "depth 3"], "smtbmc yices",
                     [f"read_rtlil {model}", "prep -top pyramid_rows_known_top"], timeout)
    expect("rows_known", status, "PASS", results)

    # Reach the first line clock of a frame
    status = run_sby(work, "rows_known_cover", ["mode cover", "depth 40"], "smtbmc yices",
                     [f"read_rtlil {model}", "prep -top pyramid_rows_known_top"], timeout)
    expect("rows_known_cover", status, "PASS", results)

    # Show the mutant at the pyramid's own ports, from a start of zeros, where no frame control stands
    # behind the front bus
    model = prepare_model(work, "rows_known_alone", "luma_pyramid", sources, defines=["PYRAMID_ALONE"],
                          zero_start=True, timeout=timeout)
    status = run_sby(work, "rows_known_alone", ["mode prove", "depth 12", "multiclock on"], "smtbmc yices",
                     [f"read_rtlil {model}", "prep -top luma_pyramid"], timeout)
    expect("rows_known_alone", status, "FAIL", results)


def sampling_proofs(work, rtl, results, timeout):
    # Write the mutant from the register file as it stands
    source = rtl / "register_file.sv"
    text = source.read_text()
    if text.count(SAMPLE_LINE) != 1:
        raise ProofError(f"{source} no longer holds exactly one '{SAMPLE_LINE}'")
    mutant = work / "register_file_mutant.sv"
    mutant.write_text(re.sub(r"^module register_file\b", "module register_file_mutant",
                             text.replace(SAMPLE_LINE, SAMPLE_MUTANT), count=1, flags=re.M))
    sources = [rtl / "clock_gate.sv", rtl / "sync_cell.sv", source, mutant, CELL_MODEL,
               FORMAL / "register_file_sampling.sv"]
    if (rtl / "tie_cell.sv").exists():
        sources.insert(2, rtl / "tie_cell.sv")

    # Compare both register files from a start of zeros, on two free clocks
    for name, defines, wanted in (("sampling", [], "PASS"), ("sampling_every_clock", ["COMPARE_EVERY_CLOCK"], "FAIL")):
        status = run_sby(work, name, ["mode prove", "multiclock on"], "abc pdr",
                         [read_command("register_file_sampling_top", sources, defines),
                          "prep -top register_file_sampling_top", "flatten", "setundef -undriven -anyseq",
                          "setundef -init -zero", "opt_clean"], timeout)
        expect(name, status, wanted, results)


def flip_quad_address(text):
    """The demosaic's RTLIL with bit 21 of the first quad-sum write's address inverted."""
    for match in re.finditer(r"  cell \$memwr_v2 \S+\n(.*?)\n  end\n", text, re.S):
        body = match.group(1)
        if "quad" in re.search(r"parameter \\MEMID (\S+)", body).group(1) and "parameter \\PORTID 0\n" in body:
            address = re.search(r"connect \\ADDR 32'([01]{32})", body)
            if not address or address.group(1) != "1" * 31 + "0":
                raise ProofError("the first quad-sum write no longer has the constant address of row -2")
            bits = list(address.group(1))
            bits[31 - QUAD_ADDRESS_BIT] = "0" if bits[31 - QUAD_ADDRESS_BIT] == "1" else "1"
            cell = match.group(0)
            return text.replace(cell, cell.replace(address.group(0), "connect \\ADDR 32'" + "".join(bits)), 1)
    raise ProofError("no quad-sum write with port 0 in the demosaic")


def quad_runs(work, rtl, results, timeout, jobs):
    # Read the demosaic, then map its memories, as written and with the address bit inverted
    package = rtl / "debayer_pkg.sv"
    source = rtl / "demosaic.sv"
    script = work / "quad_read.ys"
    script.write_text(f"{read_command('demosaic', [package, source])}\nproc\nwrite_rtlil {work / 'quad_design.il'}\n")
    if run(["yosys", "-q", "-s", str(script)], work / "quad_read.log", work, timeout) != 0:
        raise ProofError(f"quad: reading the demosaic failed, see {work / 'quad_read.log'}")
    text = (work / "quad_design.il").read_text()
    (work / "quad_mutant.il").write_text(flip_quad_address(text))
    design = json.loads((ROOT / DESIGN).read_text())
    models = [line.strip() for line in (ROOT / "tb/bench.f").read_text().splitlines() if line.startswith("tb/models/")]
    for name, wanted in (("design", "PASS"), ("mutant", "FAIL")):
        mapped = work / f"quad_{name}.v"
        script = work / f"quad_map_{name}.ys"
        script.write_text(f"read_rtlil {work / ('quad_' + name + '.il')}\nmemory\nopt\nwrite_verilog -noattr {mapped}\n")
        if run(["yosys", "-q", "-s", str(script)], work / f"quad_map_{name}.log", work, timeout) != 0:
            raise ProofError(f"quad: mapping the {name} failed")

        # Run the bench with the mapped demosaic in place of the RTL one
        files = [str(mapped) if path.name == "demosaic.sv" else str(path) for path in design_files(rtl)]
        files += [str(ROOT / path) for path in models + design["bench"]["files"]]
        objects = work / f"quad_{name}_obj"
        build = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "debayer_engine_tb", "-Mdir", str(objects), "-o", "sim", *files]
        say(f"quad: building the bench with the {name}'s demosaic as Yosys maps it")
        if run(build, work / f"quad_{name}_build.log", ROOT, timeout) != 0:
            raise ProofError(f"quad: the bench did not build, see {work / f'quad_{name}_build.log'}")
        log = work / f"quad_{name}_unity.log"
        run([str(objects / "sim"), "+test=unity", "+period_ns=12.121"], log, ROOT, timeout)
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("BENCH ")]
        if not lines:
            raise ProofError(f"quad: the {name}'s run gave no verdict, see {log}")
        status = "PASS" if lines[-1] == "BENCH PASS" else "FAIL"
        if status == "FAIL":
            say(f"quad: {lines[-1][:160]}")
        expect(f"quad_{name}", status, wanted, results)


def main():
    parser = argparse.ArgumentParser(description="Prove or refute the surviving mutants of the sign-off draw.")
    parser.add_argument("--work", type=Path, default=ROOT / "build/formal")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--design", default="design.json", help="design description, from the project root")
    parser.add_argument("--formal", type=Path, default=ROOT / "formal", help="folder of the proof harnesses")
    parser.add_argument("--only", choices=["pyramid", "sampling", "quad"], help="run one group")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each tool run")
    parser.add_argument("--jobs", type=int, default=3, help="threads for the bench build")
    arguments = parser.parse_args()
    global DESIGN, FORMAL
    DESIGN = arguments.design
    FORMAL = arguments.formal.resolve()

    results = []
    try:
        for tool in ("yosys", "sby", "yosys-abc", "yices-smt2", "verilator"):
            if shutil.which(tool) is None:
                raise ProofError(f"{tool} is not on PATH")
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        rtl = arguments.rtl.resolve()
        say(f"RTL from {rtl}, work in {work}")
        if arguments.only in (None, "pyramid"):
            pyramid_proofs(work, rtl, results, arguments.timeout)
        if arguments.only in (None, "sampling"):
            sampling_proofs(work, rtl, results, arguments.timeout)
        if arguments.only in (None, "quad"):
            quad_runs(work, rtl, results, arguments.timeout, arguments.jobs)
    except (ProofError, OSError) as error:
        say(f"FAIL: {error}")
        results.append(False)

    passed = sum(results)
    print(f"mutant_proofs: {passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
