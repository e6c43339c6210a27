# Kit-update ECO on the frozen routed layout

ECO ?= $(ROOT)/build/eco
ECO_STAMPS = $(ECO)/stamps
ECO_FINAL = $(ECO)/final
ECO_LOGS = $(ECO)/logs
ECO_TIMING = $(ECO)/timing

# Frozen start and updated kit. The start's stamp and the kit's target can be emptied, or pointed
# elsewhere, to run the ECO on a saved layout or a scratch kit.
ECO_START ?= $(FINAL)
ECO_START_DONE ?= $(STAMPS)/final.done
ECO_KIT ?= $(ROOT)/build/kit_update
ECO_KIT_TARGET ?= kit-update

ECO_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_RULES = $(foreach rc,max nom min,$(ECO_KIT)/rcx/rules.openrcx.sky130A.$(rc).calibre)
ECO_KIT_FILES = $(foreach corner,$(ECO_CORNERS),$(ECO_KIT)/lib/sky130_fd_sc_hd__$(corner).lib) \
                $(ECO_KIT)/lef/sky130_fd_sc_hd.tlef $(ECO_KIT)/lef/sky130_fd_sc_hd_merged.lef $(ECO_RULES) \
                $(ECO_KIT)/platform/setRC.tcl $(ECO_KIT)/platform/sky130hd.lyt \
                $(ECO_KIT)/platform/gds/sky130_fd_sc_hd.gds
ECO_SRAM_LIBS = $(foreach sram,$(SRAMS),$(BUILD)/kit/$(sram)_TT_1p8V_25C.lib)
ECO_SRAM_LEFS = $(foreach sram,$(SRAMS),$(BUILD)/kit/$(sram).lef)
ECO_SRAM_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
ECO_FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
ECO_ROUTING = MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' $(ROOT)/flow/config.mk) \
              MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(ROOT)/flow/config.mk)

# Margins of the repairs. Hold in scan shift takes the larger margin because its worst paths cross
# from the APB to the pixel clock, whose tree the router's extraction times about 35 ps faster than
# sign-off's does. Paths within one clock see the same tree at both ends and do not feel it.
ECO_SETUP_MARGIN ?= 0.1
ECO_HOLD_MARGIN ?= 0.05
ECO_SHIFT_HOLD_MARGIN ?= 0.1
# Slew and load take 15% in hand, since sign-off read one buffer input at 1.502 ns against 1.5 ns
# where the router's extraction gave it under 95% of the limit.
ECO_SLEW_MARGIN ?= 15
ECO_CAP_MARGIN ?= 15

ECO_ENV = PROJECT_DIR=$(ROOT) DESIGN=$(DESIGN) SDC_FILE=$(ROOT)/$(SDC) SRAM_LIBS="$(ECO_SRAM_LIBS)" \
          CELL_LIB_DIR=$(ECO_KIT)/lib PLATFORM_DIR=$(ECO_KIT)/platform $(ROUTE_TOOL_HOOKS)
ECO_SCRIPTS = eco/common.tcl eco/timing.tcl $(SDC) flow/pre_global_route.tcl tools/pre_global_route.tcl
# The swap reads the kit's own cells, which still hold the banned ones
ECO_PDK_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

.PHONY: eco check-eco check-eco-faults

# Stage hashes, as the flow's, in the ECO's own stamps
# $(1) stage, $(2) earlier stage, $(3) input files, $(4) settings
define eco_hash
$(ECO_STAMPS)/$(1).sha: FORCE $(if $(2),$(ECO_STAMPS)/$(2).sha)
	@mkdir -p $(ECO_STAMPS)
	@{ echo "$(sort $(3)) $(4)"; cat $(if $(2),$(ECO_STAMPS)/$(2).sha) $(sort $(3)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

# Run one session of a stage on the router: $(1) log name, $(2) script, $(3) environment
define eco_session
	@mkdir -p $(ECO_LOGS)
	@$(ECO_ENV) $(3) $(PNR_CMD) $(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }
	@grep "^eco_\|^\[ERROR" $(ECO_LOGS)/$(1).log || true
endef

# Extract at each corner and time both modes, one corner and one mode in each session:
# $(1) stage, $(2) database, $(3) 1 where changed nets still wait for the router
define eco_timing
	@mkdir -p $(ECO_TIMING)/$(1)
	@for corner in $(ECO_CORNERS); do \
	  rules=$(ECO_KIT)/rcx/rules.openrcx.sky130A.$$(case $$corner in ss*) echo max;; tt*) echo nom;; *) echo min;; esac).calibre; \
	  for mode in func shift; do \
	    extract=$$(test $$mode = func && echo 1 || echo 0); \
	    log=$(ECO_LOGS)/$(1)_timing_$${corner}_$$mode.log; \
	    $(ECO_ENV) STAGE=$(1) CORNER=$$corner MODE=$$mode EXTRACT=$$extract UNROUTED=$(3) ODB_IN=$(2) RCX_RULES=$$rules \
	      SPEF=$(ECO_TIMING)/$(1)/$$corner.spef REPORT=$(ECO_TIMING)/$(1)/$${corner}_$$mode.rpt \
	      $(PNR_CMD) eco/timing.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	    grep "^eco_timing: .* \(WNS\|missed\)" $$log; \
	  done; \
	done
endef

# Copy the frozen layout, and write it without its banned cells for sign-off's comparison. The
# hashes of built inputs are taken only once those are built.
$(eval $(call eco_hash,0_start,,$(ECO_START)/$(DESIGN).odb $(ECO_START)/$(DESIGN).def eco/eco.mk eco/start.tcl))
$(ECO_STAMPS)/0_start.sha: $(ECO_START_DONE)
$(ECO_STAMPS)/1_swap.sha $(ECO_STAMPS)/synth.sha: $(if $(ECO_KIT_TARGET),$(KIT_STAMPS)/kit_update.done)
$(ECO_STAMPS)/0_start.done: $(ECO_STAMPS)/0_start.sha | $(ECO_START_DONE)
	@mkdir -p $(ECO)
	cp $(ECO_START)/$(DESIGN).odb $(ECO)/0_start.odb
	cp $(ECO_START)/$(DESIGN).def $(ECO)/0_start.def
	$(call eco_session,0_start,eco/start.tcl,ODB_IN=$(ECO)/0_start.odb DEF_OUT=$(ECO)/0_start_allowed.def)
	@touch $@

# Swap every banned cell for allowed cells of the same function
$(eval $(call eco_hash,1_swap,0_start,eco/swap.tcl $(ECO_SCRIPTS) $(ECO_KIT_FILES) $(ECO_SRAM_LIBS)))
$(ECO_STAMPS)/1_swap.done: $(ECO_STAMPS)/1_swap.sha | $(ECO_STAMPS)/0_start.done $(ECO_KIT_TARGET)
	@echo "eco: swapping banned cells"
	$(call eco_session,1_swap,eco/swap.tcl,ODB_IN=$(ECO)/0_start.odb ODB_OUT=$(ECO)/1_swap.odb \
	  CELL_LIB_DIR=$(ECO_PDK_LIB_DIR) KIT_CELL_LEF=$(ECO_KIT)/lef/sky130_fd_sc_hd_merged.lef SWAP_RECORD=$(ECO)/swaps.tsv)
	$(call eco_timing,1_swap,$(ECO)/1_swap.odb,1)
	@touch $@

# Repair limits, setup and hold in functional mode
$(eval $(call eco_hash,2_func,1_swap,eco/repair.tcl,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN)))
$(ECO_STAMPS)/2_func.done: $(ECO_STAMPS)/2_func.sha | $(ECO_STAMPS)/1_swap.done
	@echo "eco: repairing in functional mode"
	$(call eco_session,2_func,eco/repair.tcl,STAGE=eco_func MODE=func REPAIRS="setup hold" ODB_IN=$(ECO)/1_swap.odb \
	  ODB_OUT=$(ECO)/2_func.odb SPEF_DIR=$(ECO_TIMING)/1_swap SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  HOLD_MARGIN=$(ECO_HOLD_MARGIN) SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=$(ECO_CAP_MARGIN))
	$(call eco_timing,2_func,$(ECO)/2_func.odb,1)
	@touch $@

# Repair hold in scan shift, where the two clocks are timed together
$(eval $(call eco_hash,3_shift,2_func,,$(ECO_SHIFT_HOLD_MARGIN)))
$(ECO_STAMPS)/3_shift.done: $(ECO_STAMPS)/3_shift.sha | $(ECO_STAMPS)/2_func.done
	@echo "eco: repairing hold in scan shift"
	$(call eco_session,3_shift,eco/repair.tcl,STAGE=eco_shift MODE=shift REPAIRS=hold ODB_IN=$(ECO)/2_func.odb \
	  ODB_OUT=$(ECO)/3_shift.odb SPEF_DIR=$(ECO_TIMING)/2_func HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN))
	@touch $@

# Route the changed nets in detail and repair antennas
$(eval $(call eco_hash,4_route,3_shift,eco/route.tcl flow/config.mk))
$(ECO_STAMPS)/4_route.done: $(ECO_STAMPS)/4_route.sha | $(ECO_STAMPS)/3_shift.done
	@echo "eco: detailed routing"
	@mkdir -p $(ECO)/reports
	$(call eco_session,4_route,eco/route.tcl,ODB_IN=$(ECO)/3_shift.odb ODB_OUT=$(ECO)/4_route.odb $(ECO_ROUTING) \
	  DRC_REPORT=$(ECO)/reports/route_drc.rpt ANTENNA_REPORT=$(ECO)/reports/antenna.rpt)
	@touch $@

# Fill the rows
$(eval $(call eco_hash,5_fill,4_route,eco/fill.tcl))
$(ECO_STAMPS)/5_fill.done: $(ECO_STAMPS)/5_fill.sha | $(ECO_STAMPS)/4_route.done
	$(call eco_session,5_fill,eco/fill.tcl,ODB_IN=$(ECO)/4_route.odb ODB_OUT=$(ECO)/5_fill.odb FILL_CELLS="$(ECO_FILL_CELLS)")
	@touch $@

# Final database, DEF, netlist and constraints
$(eval $(call eco_hash,6_final,5_fill,eco/final.tcl))
$(ECO_STAMPS)/6_final.done: $(ECO_STAMPS)/6_final.sha | $(ECO_STAMPS)/5_fill.done
	@mkdir -p $(ECO_FINAL)
	$(call eco_session,6_final,eco/final.tcl,ODB_IN=$(ECO)/5_fill.odb FINAL_DIR=$(ECO_FINAL))
	@touch $@

# GDS by the platform copy's merge. KLayout finds the LEFs that the .lyt names from the DEF's folder,
# so the .lyt is written with paths relative to it.
$(eval $(call eco_hash,7_gds,6_final,$(ECO_SRAM_LEFS) $(ECO_SRAM_GDS)))
$(ECO_STAMPS)/7_gds.done: $(ECO_STAMPS)/7_gds.sha | $(ECO_STAMPS)/6_final.done
	@echo "eco: merging the GDS"
	@mkdir -p $(ECO)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_KIT)/platform/sky130hd.lyt \
	  --output $(ECO)/objects/klayout.lyt --reference-dir $(ECO_FINAL) \
	  --lef-files $(ECO_KIT)/platform/lef/sky130_fd_sc_hd.tlef $(ECO_KIT)/platform/lef/sky130_fd_sc_hd_merged.lef $(ECO_SRAM_LEFS)
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_FINAL)/$(DESIGN).def \
	  -rd in_files="$(ECO_KIT)/platform/gds/sky130_fd_sc_hd.gds $(ECO_SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(ECO_FINAL)/$(DESIGN).gds -rd tech_file=$(ECO)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/7_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/7_gds.log; exit 1; }
	@! grep -i "^\[ERROR\]\|warning.*via" $(ECO_LOGS)/7_gds.log
	@touch $@

# Timing of the final layout, and the ECO's own checks
$(eval $(call eco_hash,8_check,7_gds,eco/timing.tcl scripts/check_eco.tcl))
$(ECO_STAMPS)/8_check.done: $(ECO_STAMPS)/8_check.sha | $(ECO_STAMPS)/7_gds.done
	$(call eco_timing,final,$(ECO_FINAL)/$(DESIGN).odb,0)
	@tclsh scripts/check_eco.tcl $(ECO)/0_start.def $(ECO_FINAL)/$(DESIGN).def > $(ECO_LOGS)/check_eco.log 2>&1; \
	  status=$$?; cat $(ECO_LOGS)/check_eco.log; exit $$status
	@touch $@

# The frozen RTL synthesized again with the updated kit, for sign-off's comparison of the ECO
# netlist, whose reference may hold no banned cell either
ECO_BANNED = $(shell grep -v '^#' kit/banned_cells.txt)
$(eval $(call eco_hash,synth,,$(RTL_FILES) $(SDC) tools/synth.tcl kit/banned_cells.txt $(ECO_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib))
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.sha | $(if $(ECO_KIT_TARGET),$(ECO_KIT_TARGET))
	@mkdir -p $(ECO_LOGS)
	SYNTH_DIR=$(ECO)/synth NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN) SDC_FILE=$(SDC) RTL_FILES="$(RTL_FILES)" \
	  CELL_LIB=$(ECO_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib TECH_LEF=$(ECO_KIT)/lef/sky130_fd_sc_hd.tlef \
	  SC_LEF=$(ECO_KIT)/lef/sky130_fd_sc_hd_merged.lef \
	  DONT_USE_CELLS="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* $(ECO_BANNED)" \
	  $(SYNTH_CMD) > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@! grep -q $(foreach cell,$(ECO_BANNED),-e $(subst *,,$(cell))) $(ECO)/synth/$(DESIGN).v || \
	  { echo "eco synth: a banned cell is in the netlist"; exit 1; }
	@touch $@

eco: $(ECO_STAMPS)/8_check.done $(ECO_STAMPS)/synth.done

# Changed-instance count of the ECO against its start
check-eco: $(ECO_STAMPS)/7_gds.done
	tclsh scripts/check_eco.tcl $(ECO)/0_start.def $(ECO_FINAL)/$(DESIGN).def

# The check above, on its layout and on copies with a planted fault each
check-eco-faults: $(ECO_STAMPS)/7_gds.done
	tclsh eco/check_eco_faults.tcl $(ECO)/0_start.def $(ECO_FINAL)/$(DESIGN).def $(ECO)/faults

# The ECO layout's own checks, as the frozen layout's: the pixel clock tree with the updated rules,
# the floorplan, the scan chains, the four-state reset and equivalence with the RTL
.PHONY: eco-signoff-run eco-clock-report eco-check-floorplan eco-check-scan eco-check-xprop eco-equivalence

eco-signoff-run: $(ECO_STAMPS)/8_check.done $(ECO_STAMPS)/synth.done
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS)

eco-clock-report: $(ECO_STAMPS)/8_check.done
	@status=0; \
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  log=$(ECO_LOGS)/clock_report_$$corner.log; \
	  CORNER=$$corner PROJECT_DIR=$(ROOT) ODB=$(ECO_FINAL)/$(DESIGN).odb CELL_LIB_DIR=$(ECO_KIT)/lib RULES_DIR=$(ECO_KIT)/rcx \
	    $(PNR_CMD) flow/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep "^clock_report:" $$log | grep -v "u_macro/clk" || tail -20 $$log; \
	done; \
	exit $$status

eco-check-floorplan: $(ECO_STAMPS)/8_check.done
	DEF=$(ECO_FINAL)/$(DESIGN).def FINAL_DEF=$(ECO_FINAL)/$(DESIGN).def CONFIG=$(ROOT)/flow/config.mk \
	  $(PNR_CMD) scripts/check_floorplan.tcl

eco-check-scan: $(ECO_STAMPS)/8_check.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/scan_shift.py $(ECO_FINAL)/$(DESIGN).v --work build/checks/scan_shift_eco

eco-check-xprop: $(ECO_STAMPS)/8_check.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop_reset.py --netlist $(ECO_FINAL)/$(DESIGN).v --work build/checks/xprop_reset_eco

# The routed netlist holds copies of each clock gate, whose latches can power up apart from the
# original's, so the proof starts from both resets held for four clocks
eco-equivalence: $(ECO_STAMPS)/8_check.done
	EQCHECK_RESET=4 DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" NETLIST=$(ECO_FINAL)/$(DESIGN).v STAGES=$(BUILD)/synth/stages \
	  WORK=$(ECO)/equivalence NUM_CORES=$(NUM_CORES) $(EQCHECK_CMD)
