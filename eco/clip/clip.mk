# Clipped-pixel count by functional ECO on the kit-update database

CLIP = $(ROOT)/build/eco_clip
CLIP_STAMPS = $(CLIP)/stamps
CLIP_LOGS = $(CLIP)/logs
CLIP_SRC = $(CLIP)/src
CLIP_PATCHES = $(sort $(wildcard eco/clip/*.patch))
CLIP_DESIGN = designs/$(DESIGN)_clip.json
CLIP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CLIP_DESIGN)"))["files"]))')

.PHONY: clip-src

# Stage hashes in the ECO's own stamps: $(1) stage, $(2) earlier stages, $(3) input files, $(4) settings
define clip_hash
$(CLIP_STAMPS)/$(1).sha: FORCE $(foreach stage,$(2),$(CLIP_STAMPS)/$(stage).sha)
	@mkdir -p $(CLIP_STAMPS)
	@{ echo "$(sort $(3)) $(4)"; cat $(foreach stage,$(2),$(CLIP_STAMPS)/$(stage).sha) $(sort $(3)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco-clip $(1): inputs changed"; fi
endef

# Copy the frozen RTL, bench and proof harnesses, and apply the change to the copy
$(eval $(call clip_hash,src,,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard formal/*.sv) $(CLIP_PATCHES)))
$(CLIP_STAMPS)/src.done: $(CLIP_STAMPS)/src.sha
	rm -rf $(CLIP_SRC)
	mkdir -p $(CLIP_SRC)
	cp -r rtl tb formal $(CLIP_SRC)/
	for patch in $(CLIP_PATCHES); do \
	  echo "eco-clip: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(CLIP_SRC) < $$patch || exit 1; \
	done
	@! find $(CLIP_SRC) -name '*.rej' | grep .
	@touch $@

clip-src: $(CLIP_STAMPS)/src.done

# Synthesize the changed RTL with the updated kit. The netlist is sign-off's reference for the ECO
# database and the source of the new logic's cells.
$(eval $(call clip_hash,synth,src,$(SDC) tools/synth.tcl kit/banned_cells.txt $(ECO_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib))
$(CLIP_STAMPS)/synth.done: $(CLIP_STAMPS)/synth.sha | $(CLIP_STAMPS)/src.done $(if $(ECO_KIT_TARGET),$(ECO_KIT_TARGET))
	@mkdir -p $(CLIP_LOGS)
	SYNTH_DIR=$(CLIP)/synth NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN) SDC_FILE=$(SDC) RTL_FILES="$(CLIP_RTL_FILES)" \
	  CELL_LIB=$(ECO_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib TECH_LEF=$(ECO_KIT)/lef/sky130_fd_sc_hd.tlef \
	  SC_LEF=$(ECO_KIT)/lef/sky130_fd_sc_hd_merged.lef \
	  DONT_USE_CELLS="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* $(ECO_BANNED)" \
	  $(SYNTH_CMD) > $(CLIP_LOGS)/synth.log 2>&1 || { tail -20 $(CLIP_LOGS)/synth.log; exit 1; }
	@! grep -q $(foreach cell,$(ECO_BANNED),-e $(subst *,,$(cell))) $(CLIP)/synth/$(DESIGN).v || \
	  { echo "eco-clip synth: a banned cell is in the netlist"; exit 1; }
	@cat $(CLIP)/synth/cell_count.txt
	@touch $@

# Run one session of a stage on the router: $(1) log name, $(2) script, $(3) environment
define clip_session
	@mkdir -p $(CLIP_LOGS)
	@$(ECO_ENV) $(3) $(PNR_CMD) $(2) > $(CLIP_LOGS)/$(1).log 2>&1 || { tail -30 $(CLIP_LOGS)/$(1).log; exit 1; }
	@grep "^eco_clip\|^\[ERROR" $(CLIP_LOGS)/$(1).log || true
endef

# Copy the released kit-update database, and stop unless its DEF is the one that release 1.0 signed
$(eval $(call clip_hash,0_start,,$(ECO_FINAL)/$(DESIGN).odb $(ECO_FINAL)/$(DESIGN).def eco/clip/start.sha256))
$(CLIP_STAMPS)/0_start.sha: $(ECO_STAMPS)/6_final.done
$(CLIP_STAMPS)/0_start.done: $(CLIP_STAMPS)/0_start.sha | $(ECO_STAMPS)/6_final.done
	@mkdir -p $(CLIP)
	cp $(ECO_FINAL)/$(DESIGN).odb $(CLIP)/0_start.odb
	cp $(ECO_FINAL)/$(DESIGN).def $(CLIP)/0_start.def
	cp $(ECO_FINAL)/$(DESIGN).v $(CLIP)/0_start.v
	cd $(CLIP) && sed 's/$(DESIGN).def/0_start.def/' $(ROOT)/eco/clip/start.sha256 | sha256sum -c -
	@touch $@

# Copy the new registers' cones from the synthesis, patch the read data, and place and stitch it all
$(eval $(call clip_hash,1_insert,0_start synth,eco/clip/cones.py eco/clip/insert.tcl eco/clip/spares.tcl eco/common.tcl flow/pre_global_route.tcl tools/pre_global_route.tcl))
$(CLIP_STAMPS)/1_insert.done: $(CLIP_STAMPS)/1_insert.sha | $(CLIP_STAMPS)/0_start.done $(CLIP_STAMPS)/synth.done
	@mkdir -p $(CLIP)/reports
	python3 eco/clip/cones.py --synth $(CLIP)/synth/$(DESIGN).v --start $(CLIP)/0_start.v --out $(CLIP)/patch.tsv
	@echo "eco-clip: inserting the patch"
	$(call clip_session,1_insert,eco/clip/insert.tcl,ODB_IN=$(CLIP)/0_start.odb ODB_OUT=$(CLIP)/1_insert.odb \
	  PATCH=$(CLIP)/patch.tsv SPACER_LIST=$(CLIP)/spacers.tsv CELL_LIST=$(CLIP)/reports/added.tsv START_LIST=$(CLIP)/start_cells.txt \
	  SPARE_REPORT=$(CLIP)/reports/spares.tsv)
	@touch $@

# Extract at each corner and time both modes, the corners side by side: $(1) stage, $(2) database,
# $(3) 1 where changed nets still wait for the router
define clip_timing
	@mkdir -p $(CLIP)/timing/$(1) $(CLIP_LOGS)
	@for corner in $(ECO_CORNERS); do \
	  ( rules=$(ECO_KIT)/rcx/rules.openrcx.sky130A.$$(case $$corner in ss*) echo max;; tt*) echo nom;; *) echo min;; esac).calibre; \
	    for mode in func shift; do \
	      extract=$$(test $$mode = func && echo 1 || echo 0); \
	      log=$(CLIP_LOGS)/$(1)_timing_$${corner}_$$mode.log; \
	      $(ECO_ENV) NUM_CORES=2 STAGE=$(1) CORNER=$$corner MODE=$$mode EXTRACT=$$extract UNROUTED=$(3) ODB_IN=$(2) \
	        RCX_RULES=$$rules SPEF=$(CLIP)/timing/$(1)/$$corner.spef REPORT=$(CLIP)/timing/$(1)/$${corner}_$$mode.rpt \
	        $(PNR_EXE) -no_init -no_splash -threads 2 -exit eco/timing.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	    done ) & \
	done; \
	wait; \
	status=0; for corner in $(ECO_CORNERS); do for mode in func shift; do \
	  grep -h "^eco_timing: .* \(WNS\|missed\)" $(CLIP_LOGS)/$(1)_timing_$${corner}_$$mode.log || status=1; \
	done; done; exit $$status
endef

# Route the new nets in detail and repair antennas, as the kit-update ECO does
CLIP_ROUTE_ENV = $(ECO_ROUTING) DRC_REPORT=$(CLIP)/reports/route_drc.rpt ANTENNA_REPORT=$(CLIP)/reports/antenna.rpt
$(eval $(call clip_hash,2_route,1_insert,eco/route.tcl flow/config.mk))
$(CLIP_STAMPS)/2_route.done: $(CLIP_STAMPS)/2_route.sha | $(CLIP_STAMPS)/1_insert.done
	@echo "eco-clip: detailed routing of the new nets"
	$(call clip_session,2_route,eco/route.tcl,ODB_IN=$(CLIP)/1_insert.odb ODB_OUT=$(CLIP)/2_route.odb $(CLIP_ROUTE_ENV))
	@touch $@

# Repair limits, setup and hold in functional mode on the change's nets alone, timed on each corner's
# extraction of the routed patch, since the new nets' long wires are seen only once routed
# The new nets that cross from the output registers to the register file run about 1 mm, and
# buffers 480 um apart still came out of routing over the slew limit, so no wire runs past 250 um.
CLIP_MAX_WIRE_UM ?= 250
CLIP_REPAIR_ENV = START_LIST=$(CLIP)/start_cells.txt SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
                  SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=$(ECO_CAP_MARGIN) MAX_WIRE_UM=$(CLIP_MAX_WIRE_UM)
$(eval $(call clip_hash,3_func,2_route,eco/clip/repair.tcl eco/timing.tcl,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(CLIP_MAX_WIRE_UM)))
$(CLIP_STAMPS)/3_func.done: $(CLIP_STAMPS)/3_func.sha | $(CLIP_STAMPS)/2_route.done
	$(call clip_timing,2_route,$(CLIP)/2_route.odb,0)
	@echo "eco-clip: repairing in functional mode"
	$(call clip_session,3_func,eco/clip/repair.tcl,STAGE=eco_clip_func MODE=func REPAIRS="setup hold" \
	  ODB_IN=$(CLIP)/2_route.odb ODB_OUT=$(CLIP)/3_func.odb SPEF_DIR=$(CLIP)/timing/2_route $(CLIP_REPAIR_ENV))
	@touch $@

# Repair hold in scan shift, where the two clocks are timed together
$(eval $(call clip_hash,4_shift,3_func,,$(ECO_SHIFT_HOLD_MARGIN)))
$(CLIP_STAMPS)/4_shift.done: $(CLIP_STAMPS)/4_shift.sha | $(CLIP_STAMPS)/3_func.done
	$(call clip_timing,3_func,$(CLIP)/3_func.odb,1)
	@echo "eco-clip: repairing hold in scan shift"
	$(call clip_session,4_shift,eco/clip/repair.tcl,STAGE=eco_clip_shift MODE=shift REPAIRS=hold \
	  ODB_IN=$(CLIP)/3_func.odb ODB_OUT=$(CLIP)/4_shift.odb SPEF_DIR=$(CLIP)/timing/3_func $(CLIP_REPAIR_ENV) \
	  HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN))
	@touch $@

# Route the repaired nets in detail
$(eval $(call clip_hash,5_route,4_shift,))
$(CLIP_STAMPS)/5_route.done: $(CLIP_STAMPS)/5_route.sha | $(CLIP_STAMPS)/4_shift.done
	@echo "eco-clip: detailed routing of the repaired nets"
	$(call clip_session,5_route,eco/route.tcl,ODB_IN=$(CLIP)/4_shift.odb ODB_OUT=$(CLIP)/5_route.odb $(CLIP_ROUTE_ENV))
	@touch $@

# Repair twice more, each time on the extraction of the routed layout, whose repaired wires the round
# before only estimated, and route the nets that change. Slew and load take 30% in hand here, because
# the first round's buffers at 15% still came out of routing over the slew limit, and sign-off's
# extraction read a rerouted net 10% over the limit where the router's read it under.
CLIP_FIX_MARGIN ?= 30
$(eval $(call clip_hash,6_fix,5_route,,$(CLIP_FIX_MARGIN)))
$(CLIP_STAMPS)/6_fix.done: $(CLIP_STAMPS)/6_fix.sha | $(CLIP_STAMPS)/5_route.done
	cp $(CLIP)/5_route.odb $(CLIP)/6_fix_round0.odb
	@for round in 1 2; do \
	  $(MAKE) --no-print-directory clip-fix-round CLIP_ROUND=$$round CLIP_ROUND_FROM=$$((round - 1)) || exit 1; \
	done
	cp $(CLIP)/6_fix_round2.odb $(CLIP)/6_fix_route.odb
	@touch $@

# One round of the repair above
CLIP_ROUND_IN = $(CLIP)/6_fix_round$(CLIP_ROUND_FROM).odb
.PHONY: clip-fix-round
clip-fix-round:
	$(call clip_timing,6_fix_round$(CLIP_ROUND),$(CLIP_ROUND_IN),0)
	@echo "eco-clip: repairing the routed layout, round $(CLIP_ROUND)"
	$(call clip_session,6_fix$(CLIP_ROUND),eco/clip/repair.tcl,STAGE=eco_clip_fix$(CLIP_ROUND) MODE=func REPAIRS="setup hold" \
	  ODB_IN=$(CLIP_ROUND_IN) ODB_OUT=$(CLIP)/6_fix$(CLIP_ROUND).odb SPEF_DIR=$(CLIP)/timing/6_fix_round$(CLIP_ROUND) \
	  $(CLIP_REPAIR_ENV) SLEW_MARGIN=$(CLIP_FIX_MARGIN) CAP_MARGIN=$(CLIP_FIX_MARGIN))
	$(call clip_session,6_fix$(CLIP_ROUND)_route,eco/route.tcl,ODB_IN=$(CLIP)/6_fix$(CLIP_ROUND).odb \
	  ODB_OUT=$(CLIP)/6_fix_round$(CLIP_ROUND).odb $(CLIP_ROUTE_ENV))

# Stand the start's fillers again where they still fit, and fill the rest
$(eval $(call clip_hash,6_fill,6_fix,eco/clip/fill.tcl))
$(CLIP_STAMPS)/6_fill.done: $(CLIP_STAMPS)/6_fill.sha | $(CLIP_STAMPS)/6_fix.done
	$(call clip_session,6_fill,eco/clip/fill.tcl,ODB_IN=$(CLIP)/6_fix_route.odb ODB_OUT=$(CLIP)/6_fill.odb \
	  SPACER_LIST=$(CLIP)/spacers.tsv DROPPED_LIST=$(CLIP)/reports/fillers_removed.txt FILL_CELLS="$(ECO_FILL_CELLS)")
	@touch $@

# Final database, DEF, netlist and constraints
CLIP_FINAL = $(CLIP)/final
$(eval $(call clip_hash,7_final,6_fill,eco/final.tcl))
$(CLIP_STAMPS)/7_final.done: $(CLIP_STAMPS)/7_final.sha | $(CLIP_STAMPS)/6_fill.done
	@mkdir -p $(CLIP_FINAL)
	$(call clip_session,7_final,eco/final.tcl,ODB_IN=$(CLIP)/6_fill.odb FINAL_DIR=$(CLIP_FINAL))
	@touch $@

# GDS by the platform copy's merge, with the .lyt's LEF paths counted from the DEF's folder
$(eval $(call clip_hash,8_gds,7_final,$(ECO_SRAM_LEFS) $(ECO_SRAM_GDS)))
$(CLIP_STAMPS)/8_gds.done: $(CLIP_STAMPS)/8_gds.sha | $(CLIP_STAMPS)/7_final.done
	@echo "eco-clip: merging the GDS"
	@mkdir -p $(CLIP)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_KIT)/platform/sky130hd.lyt \
	  --output $(CLIP)/objects/klayout.lyt --reference-dir $(CLIP_FINAL) \
	  --lef-files $(ECO_KIT)/platform/lef/sky130_fd_sc_hd.tlef $(ECO_KIT)/platform/lef/sky130_fd_sc_hd_merged.lef $(ECO_SRAM_LEFS)
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(CLIP_FINAL)/$(DESIGN).def \
	  -rd in_files="$(ECO_KIT)/platform/gds/sky130_fd_sc_hd.gds $(ECO_SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(CLIP_FINAL)/$(DESIGN).gds -rd tech_file=$(CLIP)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CLIP_LOGS)/8_gds.log 2>&1 || { tail -20 $(CLIP_LOGS)/8_gds.log; exit 1; }
	@! grep -i "^\[ERROR\]\|warning.*via" $(CLIP_LOGS)/8_gds.log
	@touch $@

# Timing of the final layout, and the change count against the start
$(eval $(call clip_hash,9_check,8_gds,eco/timing.tcl scripts/check_eco.tcl))
$(CLIP_STAMPS)/9_check.done: $(CLIP_STAMPS)/9_check.sha | $(CLIP_STAMPS)/8_gds.done
	$(call clip_timing,final,$(CLIP_FINAL)/$(DESIGN).odb,0)
	@tclsh scripts/check_eco.tcl $(CLIP)/0_start.def $(CLIP_FINAL)/$(DESIGN).def > $(CLIP_LOGS)/check_eco.log 2>&1; \
	  status=$$?; cat $(CLIP_LOGS)/check_eco.log; exit $$status
	@touch $@

.PHONY: eco-clip
eco-clip: $(CLIP_STAMPS)/9_check.done $(CLIP_STAMPS)/synth.done

# Sign-off and the ECO database's own checks: the pixel clock tree with the updated rules, the
# floorplan with the spares apart, the scan chains, the four-state reset and equivalence with the RTL
.PHONY: clip-signoff-run clip-clock-report clip-check-floorplan clip-check-scan clip-check-xprop clip-equivalence \
        clip-bench-check

clip-signoff-run: $(CLIP_STAMPS)/9_check.done $(CLIP_STAMPS)/synth.done
	signoff run signoff/$(DESIGN)_clip.toml -j $(SIGNOFF_JOBS)

clip-clock-report: $(CLIP_STAMPS)/9_check.done
	@status=0; \
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  log=$(CLIP_LOGS)/clock_report_$$corner.log; \
	  CORNER=$$corner PROJECT_DIR=$(ROOT) ODB=$(CLIP_FINAL)/$(DESIGN).odb CELL_LIB_DIR=$(ECO_KIT)/lib RULES_DIR=$(ECO_KIT)/rcx \
	    $(PNR_CMD) flow/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep "^clock_report:" $$log | grep -v "u_macro/clk" || tail -20 $$log; \
	done; \
	exit $$status

clip-check-floorplan: $(CLIP_STAMPS)/9_check.done
	DEF=$(CLIP_FINAL)/$(DESIGN).def FINAL_DEF=$(CLIP_FINAL)/$(DESIGN).def CONFIG=$(ROOT)/flow/config.mk \
	  $(PNR_CMD) scripts/check_floorplan.tcl

clip-check-scan: $(CLIP_STAMPS)/9_check.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/scan_shift.py $(CLIP_FINAL)/$(DESIGN).v --work build/checks/scan_shift_clip

clip-check-xprop: $(CLIP_STAMPS)/9_check.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop_reset.py --design $(CLIP_DESIGN) --netlist $(CLIP_FINAL)/$(DESIGN).v \
	  --work build/checks/xprop_reset_clip

# The routed netlist holds copies of each clock gate, whose latches can power up apart from the
# original's, so the proof starts from both resets held for four clocks
clip-equivalence: $(CLIP_STAMPS)/9_check.done
	EQCHECK_RESET=4 DESIGN=$(DESIGN) RTL_FILES="$(CLIP_RTL_FILES)" NETLIST=$(CLIP_FINAL)/$(DESIGN).v \
	  STAGES=$(CLIP)/synth/stages WORK=$(CLIP)/equivalence NUM_CORES=$(NUM_CORES) $(EQCHECK_CMD)

# Sign-off's checks of the changed RTL that need only the sources
clip-bench-check: $(CLIP_STAMPS)/src.done $(KIT_STAMPS)/kit_update.done
	signoff run signoff/$(DESIGN)_clip.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff_ci_clip

# Saturation proof of the patched counter, and its failure on a counter that wraps
.PHONY: clip-proofs
clip-proofs: $(CLIP_STAMPS)/src.done
	python3 formal/clip_proofs.py --rtl $(CLIP_SRC)/rtl --work $(CLIP)/formal

# Hand mutants of the clipped-pixel count, each run through every run of the patched bench
.PHONY: clip-hand-mutants
clip-hand-mutants: $(CLIP_STAMPS)/src.done
	python3 eco/clip/hand_mutants.py --work $(CLIP)/hand_mutants --jobs 4

# Proofs that the surviving mutants of sign-off's draw change nothing at the ports, on the changed RTL
.PHONY: clip-mutant-proofs
clip-mutant-proofs: $(CLIP_STAMPS)/src.done
	python3 formal/mutant_proofs.py --design $(CLIP_DESIGN) --rtl $(CLIP_SRC)/rtl --formal $(CLIP_SRC)/formal \
	  --work build/checks/mutant_proofs_clip

# Pictures of the ECO layout: the routed layout, and the spare groups in the channels
.PHONY: clip-layout-image clip-spares-image
clip-layout-image: $(CLIP_STAMPS)/9_check.done
	QT_QPA_PLATFORM=offscreen DEF=$(CLIP_FINAL)/$(DESIGN).def PNG=$(CLIP_FINAL)/$(DESIGN).png \
	  openroad -no_init -no_splash -exit flow/image.tcl

clip-spares-image: $(CLIP_STAMPS)/9_check.done
	$(PYTHON_EXE) eco/clip/spares_image.py $(CLIP_FINAL)/$(DESIGN).def $(CLIP_FINAL)/spares.png \
	  "$(SPARES_CAPTION)" $(foreach lef,$(ECO_KIT)/lef/sky130_fd_sc_hd.tlef $(ECO_KIT)/lef/sky130_fd_sc_hd_merged.lef $(ECO_SRAM_LEFS),--lef $(lef))
