# Debayer engine flow settings

export DESIGN_NAME = debayer_engine
export DESIGN_NICKNAME = debayer_engine
export PLATFORM = sky130hd

# Inputs
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
# Updated kit, which the Makefile names on the flow's command line
export CELL_LIB_DIR ?= $(PROJECT_DIR)/build/kit_update/lib
export RCX_DIR ?= $(PROJECT_DIR)/build/kit_update/rcx
KIT_COPY = $(WORK_HOME)/kit
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/debayer_engine.v
export SDC_FILE = $(PROJECT_DIR)/constraints/debayer_engine.sdc
export DEBAYER_SDC = $(SDC_FILE)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(SRAM_DIR)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# SRAM abstracts are copies whose input pins carry a gate area, which the kit's leave out, so that
# antenna repair sees the nets into them
export ADDITIONAL_LEFS = $(KIT_COPY)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(KIT_COPY)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# SRAM views are copies whose address and mask pins take 0.5 ns in place of an unmeetable 0.04 ns
SRAM_LIBS = $(KIT_COPY)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            $(KIT_COPY)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Outline: the smallest 3:2 core whose placement routes globally on met1 to met4. The 45% target
# needs about 2170 x 1447 um, where the channels between the SRAMs overflow.
export DIE_AREA = 0 0 2239.74 1501.44
export CORE_AREA = 10.12 10.88 2229.62 1490.56

# Floorplan
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MACRO_PLACE_HALO = 5 5

# SRAM grid, north row first, each memory with its orientation: every read data pin faces a row
# channel
export MACRO_GRID = u_luma_ram:MX u_pyramid_ram:MX u_delay_ram3:MX ; \
                    u_bayer_ram1:R0 u_detail_ram:R0 u_delay_ram2:R0 ; \
                    u_bayer_ram0:R0 u_delay_ram0:R0 u_delay_ram1:R0

# Edge channels by the SRAM pins that face them: ten west pins of each west SRAM, six east pins of
# each east SRAM, and the write data of the north and south rows. Narrow edges carry routes only.
# The west channel keeps rows beside its memories (22 um less the 5 um halo), so that antenna repair
# can put a diode or a repeater near their address pins: in 14 um the rows were cut, and met3 stubs
# of 15 to 30 um to those pins broke the antenna rule (record r27, trials 8 to 14).
export MACRO_EDGE_WEST = 22
export MACRO_EDGE_EAST = 10
export MACRO_EDGE_SOUTH = 30
export MACRO_EDGE_NORTH = 30
# Inner channels by their congestion per gcell at the 45% outline (record r15): the southern row
# channel 55% of the pair's, the eastern column channel 56%. The northern row channel keeps room for
# the reconstruction and the output registers, so the rows take 52%. The columns stay even: with
# the eastern channel at 55%, the western channel was the most congested of the layout (record r27,
# trial 1).
export MACRO_COLUMN_SHARE = 0.5
export MACRO_ROW_SHARE = 0.52
export CHANNEL_DENSITY = 40
export PIN_FIELD_DEPTH = 8

# Port registers within this depth of the core's edge beside their pins, and each unit's region as
# channel segments by column and row of the 7 by 7 grid of memories and channels. The register file
# stands in the eastern column channel beside the south and middle rows, where its long nets run on
# met2 and met4 and leave met1 and met3 free for a metal fix; in the strip along the south edge they
# took over half of them (record r29). The channel holds cells to 50% inside its region, which leaves
# the register file about twice its area.
export BOUNDARY_DEPTH = 40
export UNIT_REGIONS = u_register_file:41,43
export REGION_CHANNEL_DENSITY = 50
export REGISTER_FILE_REGION_TYPE = INCLUSIVE
# The region stops this far short of the row channels, so that the bins beside a crossing keep the
# channel's own density limit and room for the crossing's traffic
export REGISTER_FILE_ROW_KEEP = 20

# Spare cells: 1% of the final instances, which are about 1.33 times those at global placement
export SPARE_GROWTH = 1.33

# Tie cells are shared out after the floorplan step has kept the revision register's own
export SKIP_REPAIR_TIE_FANOUT = 1

# Grid from the IR budget: one met4 strap of each supply in each column and edge channel
export PDN_STRAPS = edges
export PDN_STRAP_WIDTH = 1.6
export PDN_STRAP_GAP = 3.2

# Placement. Another draw of the layout sets PLACEMENT_SEED; the flow's scripts drop a seed given on
# the command line, so it reaches the placer through this file
export PLACE_DENSITY = 0.60
ifneq ($(PLACEMENT_SEED),)
export GLOBAL_PLACEMENT_ARGS = -random_seed $(PLACEMENT_SEED)
endif
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/pre_detail_place.tcl
export SPARE_PAD_SITES = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/post_place.tcl
export SCAN_CHAINS = 4
export LOCKUP_LATCH = sky130_fd_sc_hd__dlxtn_1

# Output register to port at the slow corner, in the flow's view (the constraints give the reason):
# 0.1 ns under the specification's 1.0 ns, which the routed paths came within 14 ps of (record r27,
# trial 4). Without it the routed paths take 1.68 ns (trial 6). The flow's view at global route reads
# the limit as missed by 0.72 ns, and repair, which goes by the worst end, then left 16 internal paths
# 1.32 ns short (trial 5). Asking repair to close every end within its reach left the same layout
# (trial 7), so the miss stays open
export PORT_PATH_LIMIT = 0.9

# Clock tree, repaired only after the SDC is read again with the tree's latencies
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# Slew and load margins of every repair before routing: the estimates read the long channel wires light,
# and the routed repair then traded setup for the 57 to 78 pins it found over their limits (trial 11)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.15

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export LONG_NET_UM = 0

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
