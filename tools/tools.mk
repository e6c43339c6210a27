# Team tools

SYNTH_TOOL = gatesyn
PNR_EXE = /usr/local/bin/laypnr
EQCHECK_TOOL = eqcheck

# Synthesis script, run from the project's root
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl

# The stock flow runs on the router, which also runs our scripts on saved databases. The clock hook
# builds the pixel clock's trunk and names the nets that the tree builder builds below. Clusters of up
# to 40 registers within 150 um take two levels out of each branch. The trunk gets its rule from the
# clock hook, so none here.
CTS_TOOL_ARGS = -sink_clustering_enable -repair_clock_nets -no_gate_clones \
                -sink_clustering_size 40 -sink_clustering_max_diameter 150 -max_skew 0.15 -apply_ndr none
# Before the clock tree, wires are estimated from the kit's extraction rules. Before global routing,
# the reset trees, the clock gates' test enables and the pixel clock's trunk are kept on met3 and
# met4; after detailed routing, timing and limits are repaired on extracted wires and routed again.
ROUTE_TOOL_HOOKS = PRE_CTS_TCL=$(ROOT)/tools/pre_cts.tcl \
                   PRE_GLOBAL_ROUTE_TCL=$(ROOT)/tools/pre_global_route.tcl \
                   POST_DETAIL_ROUTE_TCL=$(ROOT)/tools/post_detail_route.tcl
FLOW_TOOL = OPENROAD_EXE=$(PNR_EXE) CTS_ARGS="$(CTS_TOOL_ARGS)" $(ROUTE_TOOL_HOOKS)
PNR_CMD = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# Equivalence of a netlist with the RTL
EQCHECK_CMD = tools/eqcheck.sh

# Simulator for the project's own checks (scan shift and four-state reset runs)
SIM_CMD = poppy sim --threads 2 --build-threads 2

# Global routes outside the flow take the router's hook for that step
CONGESTION_ENV = PRE_GLOBAL_ROUTE_TCL=$(ROOT)/tools/pre_global_route.tcl
