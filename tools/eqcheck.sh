#!/bin/bash
# Equivalence of the placed netlist with the RTL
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

echo "eqcheck: proving"
cd "$work"
set +e
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
exit $status
