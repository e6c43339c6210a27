# Team tools

SYNTH_TOOL = gatesyn
PNR_EXE = /usr/local/bin/laypnr
EQCHECK_TOOL = eqcheck

# Synthesis script, run from the project's root
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl

# The stock flow runs on the router, which also runs our scripts on saved databases. Its tree builder
# copies clock gates towards their registers, so that fewer registers hang behind a gate near the root.
CTS_TOOL_ARGS = -sink_clustering_enable -repair_clock_nets -clone_clock_gates
FLOW_TOOL = OPENROAD_EXE=$(PNR_EXE) CTS_ARGS="$(CTS_TOOL_ARGS)"
PNR_CMD = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# Equivalence of a netlist with the RTL
EQCHECK_CMD = tools/eqcheck.sh

# Simulator for the project's own checks (scan shift and four-state reset runs)
SIM_CMD = poppy sim --threads 2 --build-threads 2
