#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work/in"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
libs="$cells $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

# Write the reference without the scan outputs, which the RTL ties low
echo "eqcheck: writing the reference"
lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done
gatesyn ref --top "$DESIGN" $lib_args --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with the scan outputs made inner wires
echo "eqcheck: copying $(basename "$NETLIST") without scan_out"
python3 - "$NETLIST" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");")
head = text[:head_end]
ports = [port.strip() for port in head[head.index("(") + 1:].split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: no scan_out port in the netlist")
ports.remove("scan_out")
text = head[:head.index("(") + 1] + ",\n    ".join(ports) + text[head_end:]
text, count = re.subn(r"\boutput\s+\[3:0\]\s+scan_out\s*;", "wire [3:0] scan_out;", text)
if count != 1:
    sys.exit("eqcheck: no scan_out declaration in the netlist")
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$STAGES" "$work/in/stages"

# Merge the clock trunk's copies of each clock gate into their original, when EQCHECK_GATE_COPIES gives
# the suffix of their names. With registers free the checker pairs no copy of a clock gate and finds no
# relation for the registers behind them, so the copies are proven against the merged netlist register by
# register, where it takes copies, and the merged netlist against the RTL.
copies=0
if [ -n "${EQCHECK_GATE_COPIES:-}" ]; then
  echo "eqcheck: merging the copies of clock gates (names ending in ${EQCHECK_GATE_COPIES}N)"
  mv "$work/in/net.v" "$work/in/routed.v"
  copies=$(python3 - "$work/in/routed.v" "$work/in/net.v" "$EQCHECK_GATE_COPIES" "$work/copies.tsv" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
suffix = re.escape(sys.argv[3])
gate = re.compile(r" (sky130_fd_sc_hd__s?dlclkp_\d+) (\\?\S+?)\s+\((.*?)\);\n", re.S)
cells = {}
for match in gate.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    cells[match.group(2)] = (match.group(0), pins)
merged = []
for name, (source, pins) in cells.items():
    found = re.match(r"(.*)" + suffix + r"\d+$", name)
    if not found:
        continue
    original = found.group(1)
    if original not in cells:
        sys.exit(f"eqcheck: copy {name} has no original {original}")
    copy_clock = pins.get("GCLK")
    gated_clock = cells[original][1].get("GCLK")
    if not copy_clock or not gated_clock:
        sys.exit(f"eqcheck: {name} or {original} drives no gated clock")
    text = text.replace(source, "", 1)
    text, count = re.subn(r"(?<![\w\\$])" + re.escape(copy_clock) + r"(?![\w\[$])", gated_clock, text)
    if count < 2:
        sys.exit(f"eqcheck: the gated clock {copy_clock} of {name} drives nothing")
    merged.append(f"{name}\t{original}\t{copy_clock}\t{gated_clock}")
lines, declared = [], set()
for line in text.split("\n"):
    wire = re.match(r"\s*wire\s+(\S+)\s*;", line)
    if wire:
        if wire.group(1) in declared:
            continue
        declared.add(wire.group(1))
    lines.append(line)
open(sys.argv[2], "w").write("\n".join(lines))
open(sys.argv[4], "w").write("".join(line + "\n" for line in merged))
print(len(merged))
PYTHON
) || exit 1
  echo "eqcheck: $copies copies merged into their originals (copies.tsv)"
  test "$copies" -gt 0 || { echo "eqcheck: EQCHECK_GATE_COPIES is set, but the netlist holds no copy"; exit 1; }
fi

# A routed netlist starts from both resets held for EQCHECK_RESET clocks of each clock
reset_lines=""
if [ -n "${EQCHECK_RESET:-}" ]; then
  reset_lines="reset: {pix_rst_n: 0, apb_presetn: 0}
reset_cycles: $EQCHECK_RESET
settle_on: each_clock"
fi

# Job: both clocks, scan enable off, and the copies that the clock trunk makes of each clock gate
lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['pix_clk', 'apb_pclk']
control_rule: off
constants: {scan_en: 0}
cloned_gates: allow
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ -n "$reset_lines" ]; then
  echo "$reset_lines" >> "$work/job.yaml"
fi

echo "eqcheck: proving the netlist against the RTL"
cd "$work"
set +e
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
test "$copies" -gt 0 || exit $status
test $status -eq 0 || exit $status

# Copies against the merged netlist, register by register, each copy taken to power up as its original
cat > copies.yaml <<JOB
input_paths: ['in/net.v', 'in/routed.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: strict
clock: ['pix_clk', 'apb_pclk']
control_rule: off
constants: {scan_en: 0}
cloned_gates: allow
threads: $NUM_CORES
budget_wall_s: 1200
report_json: 'copies.json'
log_file: 'copies.log'
JOB
echo "eqcheck: proving the routed netlist against the merged one, register by register"
set +e
start=$(date +%s)
eqcheck --config copies.yaml > copies_run.log 2>&1
status=$?
set -e
tail -2 copies_run.log
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"

# List the instances that the checker suspects, one a line, for checks outside this folder
sed -n 's/.*diagnosis: suspect: \([^ ]*\) .*/\1/p' copies_run.log > suspects.txt
test -s suspects.txt && echo "eqcheck: $(wc -l < suspects.txt) suspects in suspects.txt"
test $status -eq 0 || exit $status

# The copies power up apart from their original, so the reset must set each as it sets the original
if [ -n "$reset_lines" ]; then
  (sed 's#in/net.v#in/routed.v#' job.yaml) > resets.yaml
  eqcheck resets --config resets.yaml --design 2 > resets.txt 2>&1 || { tail -5 resets.txt; exit 5; }
  python3 - resets.txt copies.tsv <<'PYTHON' || exit 1
import sys
states = {}
for line in open(sys.argv[1]):
    words = line.split()
    if len(words) >= 2 and words[0] in ("set", "unset", "shown"):
        states[words[-1]] = " ".join(words[:-1])
wrong = 0
for line in open(sys.argv[2]):
    copy, original = line.split("\t")[:2]
    copy, original = copy.lstrip("\\"), original.lstrip("\\")
    if copy not in states or original not in states:
        sys.exit(f"eqcheck: the reset listing names no {copy} or {original}")
    if not states[copy].startswith("set ") or states[copy] != states[original]:
        print(f"eqcheck: {copy} is '{states[copy]}' after the reset, its original '{states[original]}'")
        wrong += 1
count = sum(1 for _ in open(sys.argv[2]))
if wrong:
    sys.exit(f"eqcheck: {wrong} of {count} copies are not set by the reset as their original")
print(f"eqcheck: the reset sets each of the {count} copies as it sets the original")
PYTHON
fi
echo "eqcheck: EQUIVALENT, the netlist against the RTL and the routed netlist against it"
