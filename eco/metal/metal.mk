# Metal-only ECO on the routed database: the rehearsal of a fix on revision 3.0

METAL = $(ROOT)/build/eco_metal
METAL_STAMPS = $(METAL)/stamps
METAL_LOGS = $(METAL)/logs
METAL_SRC = $(METAL)/src
METAL_FINAL = $(METAL)/final
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))
METAL_DESIGN = designs/$(DESIGN)_metal.json
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')
METAL_CONFIG = signoff/$(DESIGN)_metal.toml

# Stage hashes in the ECO's own stamps: $(1) stage, $(2) earlier stages, $(3) input files, $(4) settings
define metal_hash
$(METAL_STAMPS)/$(1).sha: FORCE $(foreach stage,$(2),$(METAL_STAMPS)/$(stage).sha)
	@mkdir -p $(METAL_STAMPS)
	@{ echo "$(sort $(3)) $(4)"; cat $(foreach stage,$(2),$(METAL_STAMPS)/$(stage).sha) $(sort $(3)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco-metal $(1): inputs changed"; fi
endef

# Copy the RTL, bench, model, cases and proof harnesses, apply the patches of eco/metal in name order,
# and write new cases where a patched model brings a case script
.PHONY: metal-src
$(eval $(call metal_hash,src,,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v) $(wildcard formal/*) \
  $(wildcard model/*.py) $(wildcard scripts/*) $(wildcard tests/cases/*) $(METAL_PATCHES)))
$(METAL_STAMPS)/src.done: $(METAL_STAMPS)/src.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl tb formal model scripts $(METAL_SRC)/
	cp -r tests/cases $(METAL_SRC)/tests/
	for patch in $(METAL_PATCHES); do \
	  echo "eco-metal: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	@! find $(METAL_SRC) -name '*.rej' -o -name '*.orig' | grep .
	@if [ -f $(METAL_SRC)/model/make_metal_cases.py ]; then \
	  cd $(METAL_SRC) && python3 model/make_metal_cases.py || exit 1; fi
	@touch $@

metal-src: $(METAL_STAMPS)/src.done

# Synthesize the changed RTL with the updated kit, as sign-off's reference for the ECO database
# The hash reads the patched RTL alone, so that a change to the bench leaves the synthesis standing
$(eval $(call metal_hash,synth,,$(METAL_RTL_FILES) $(SDC) tools/synth.tcl kit/banned_cells.txt $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib,TEST_INPUT_CYCLES=$(TEST_INPUT_CYCLES)))
$(METAL_STAMPS)/synth.sha: $(METAL_STAMPS)/src.done | $(KIT_STAMPS)/kit_update.done
$(METAL_STAMPS)/synth.done: $(METAL_STAMPS)/synth.sha
	@mkdir -p $(METAL_LOGS)
	SYNTH_DIR=$(METAL)/synth NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN) SDC_FILE=$(SDC) TEST_INPUT_CYCLES=$(TEST_INPUT_CYCLES) \
	  RTL_FILES="$(METAL_RTL_FILES)" CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  DONT_USE_CELLS="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* $(BANNED_CELLS)" \
	  $(SYNTH_CMD) > $(METAL_LOGS)/synth.log 2>&1 || { tail -20 $(METAL_LOGS)/synth.log; exit 1; }
	@! grep -q $(foreach cell,$(BANNED_CELLS),-e $(subst *,,$(cell))) $(METAL)/synth/$(DESIGN).v || \
	  { echo "eco-metal synth: a banned cell is in the netlist"; exit 1; }
	@cat $(METAL)/synth/cell_count.txt
	@touch $@

.PHONY: metal-synth
metal-synth: $(METAL_STAMPS)/synth.done

# Sign-off's checks of the 3.1 RTL that need only the sources, with the patched bench
.PHONY: metal-bench-check
metal-bench-check: $(METAL_STAMPS)/src.done $(KIT_STAMPS)/kit_update.done
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_ci_metal

# Hand mutants of clip_pause and REVISION minor, each through every bench run of the copy; fails on a survivor
.PHONY: metal-hand-mutants
metal-hand-mutants: $(METAL_STAMPS)/src.done
	SIM_CMD="$(SIM_CMD)" python3 eco/metal/hand_mutants.py --design-first --jobs $(HAND_MUTANT_JOBS) \
	  --work $(METAL)/hand_mutants

# Layout stages
METAL_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
METAL_SRAM_LIBS = $(foreach sram,$(SRAMS),$(BUILD)/kit/$(sram)_TT_1p8V_25C.lib)
METAL_SRAM_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
METAL_ROUTING = MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk) \
                MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk) \
                SPARE_PAD_SITES=$(shell sed -n 's/^export SPARE_PAD_SITES *?\?= *//p' flow/config.mk)
METAL_ENV = PROJECT_DIR=$(ROOT) DESIGN=$(DESIGN) SDC_FILE=$(ROOT)/$(SDC) SRAM_LIBS="$(METAL_SRAM_LIBS)" \
            SRAM_LEFS="$(SRAM_LEFS)" CELL_LIB_DIR=$(CELL_LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTE_TOOL_HOOKS)

# Run one session of a stage on the router: $(1) log name, $(2) script, $(3) environment
define metal_session
	@mkdir -p $(METAL_LOGS)
	@$(METAL_ENV) $(3) $(PNR_CMD) $(2) > $(METAL_LOGS)/$(1).log 2>&1 || { tail -30 $(METAL_LOGS)/$(1).log; exit 1; }
	@grep "^eco_metal\|^\[ERROR" $(METAL_LOGS)/$(1).log || true
endef

# Copy the routed database, and stop unless its DEF is the release's own
$(eval $(call metal_hash,0_start,,eco/metal/start.sha256 $(FINAL)/$(DESIGN).def))
$(METAL_STAMPS)/0_start.sha: $(STAMPS)/final.done
$(METAL_STAMPS)/0_start.done: $(METAL_STAMPS)/0_start.sha
	@mkdir -p $(METAL)
	cp $(FINAL)/$(DESIGN).def $(METAL)/0_start.def
	cp $(FINAL)/$(DESIGN).v $(METAL)/0_start.v
	cd $(METAL) && sed 's/$(DESIGN).def/0_start.def/' $(ROOT)/eco/metal/start.sha256 | sha256sum -c -
	@touch $@

# Rewire the spare cells by the spare map, join each used spare flop to a clock leaf and a chain, and
# list the nets that the change cut, joined or created
$(eval $(call metal_hash,1_rewire,0_start,eco/metal/rewire.tcl eco/metal/prune.py eco/metal/spare_map.tsv eco/metal/common.tcl))
$(METAL_STAMPS)/1_rewire.done: $(METAL_STAMPS)/1_rewire.sha | $(METAL_STAMPS)/0_start.done
	@mkdir -p $(METAL)/reports
	$(call metal_session,1_rewire,eco/metal/rewire.tcl,DEF_IN=$(METAL)/0_start.def ODB_OUT=$(METAL)/1_rewire.odb \
	  DEF_OUT=$(METAL)/1_rewire.def SPARE_MAP=$(ROOT)/eco/metal/spare_map.tsv TOUCHED_LIST=$(METAL)/reports/touched_nets.tsv \
	  SPARE_REPORT=$(METAL)/reports/spares_used.tsv PIN_SHAPES=$(METAL)/reports/lost_pins.tsv NETLIST_OUT=$(METAL)/1_rewire.v)
	python3 eco/metal/prune.py $(METAL)/1_rewire.def $(METAL)/1_trim.def --pins $(METAL)/reports/lost_pins.tsv \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --reroute $(METAL)/reports/cut_rerouted.txt > $(METAL_LOGS)/1_trim.log 2>&1; status=$$?; cat $(METAL_LOGS)/1_trim.log; exit $$status
	@touch $@

# Route the touched nets alone, with every other net held in place and the open spare outputs blocked,
# and stop unless only they differ from the rewired DEF
$(eval $(call metal_hash,2_route,1_rewire,eco/metal/route.tcl eco/metal/splice.py eco/metal/net_diff.py eco/metal/read_def.tcl \
  eco/metal/common.tcl flow/config.mk flow/pre_global_route.tcl flow/spare_access.tcl tools/pre_global_route.tcl))
$(METAL_STAMPS)/2_route.done: $(METAL_STAMPS)/2_route.sha | $(METAL_STAMPS)/1_rewire.done
	@echo "eco-metal: routing the touched nets"
	cut -f1 $(METAL)/reports/touched_nets.tsv > $(METAL)/reports/touched_names.txt
	{ awk -F'\t' '$$2 != "cut" || $$1 ~ /^spare_g[0-9]+_lo$$/ {print $$1}' $(METAL)/reports/touched_nets.tsv; \
	  cat $(METAL)/reports/cut_rerouted.txt; } | sort -u \
	  > $(METAL)/reports/routed_names.txt
	$(call metal_session,2_route,eco/metal/route.tcl,DEF_IN=$(METAL)/1_trim.def DEF_OUT=$(METAL)/2_route.def \
	  TOUCHED=$(METAL)/reports/routed_names.txt $(METAL_ROUTING) ROUTE_TIME_LIMIT=900 \
	  DRC_REPORT=$(METAL)/reports/route_drc.rpt ANTENNA_REPORT=$(METAL)/reports/antenna.rpt)
	$(call metal_session,2_route_db,eco/metal/read_def.tcl,DEF_IN=$(METAL)/2_route.def ODB_OUT=$(METAL)/2_route.odb \
	  DEF_START=$(METAL)/0_start.def)
	@touch $@

# Final database, DEF, netlist and constraints
$(eval $(call metal_hash,3_final,2_route,eco/metal/final.tcl eco/metal/common.tcl $(SDC)))
$(METAL_STAMPS)/3_final.done: $(METAL_STAMPS)/3_final.sha | $(METAL_STAMPS)/2_route.done
	@mkdir -p $(METAL_FINAL)
	$(call metal_session,3_final,eco/metal/final.tcl,ODB_IN=$(METAL)/2_route.odb FINAL_DIR=$(METAL_FINAL))
	@touch $@

# GDS by the platform's merge, with the layer file's LEF paths counted from the DEF's folder, since a
# DEF streamed from another folder loses its signal vias with warnings only
$(eval $(call metal_hash,4_gds,3_final,$(SRAM_LEFS)))
$(METAL_STAMPS)/4_gds.done: $(METAL_STAMPS)/4_gds.sha | $(METAL_STAMPS)/3_final.done
	@echo "eco-metal: merging the GDS"
	@mkdir -p $(METAL)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(METAL)/objects/klayout.lyt --reference-dir $(METAL_FINAL) \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(METAL_FINAL)/$(DESIGN).def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(METAL_SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(METAL_FINAL)/$(DESIGN).gds -rd tech_file=$(METAL)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(METAL_LOGS)/4_gds.log 2>&1 || { tail -20 $(METAL_LOGS)/4_gds.log; exit 1; }
	@! grep -i "^\[ERROR\]\|warning.*via" $(METAL_LOGS)/4_gds.log
	@touch $@

# Extract at each corner and time both modes, one corner a session, the corners side by side
define metal_timing
	@mkdir -p $(METAL)/timing/$(1) $(METAL_LOGS)
	@for corner in $(METAL_CORNERS); do \
	  ( rules=$(RCX_DIR)/rules.openrcx.sky130A.$$(case $$corner in ss*) echo max;; tt*) echo nom;; *) echo min;; esac).calibre; \
	    for mode in func shift; do \
	      extract=$$(test $$mode = func && echo 1 || echo 0); \
	      log=$(METAL_LOGS)/$(1)_timing_$${corner}_$$mode.log; \
	      $(METAL_ENV) STAGE=$(1) CORNER=$$corner MODE=$$mode EXTRACT=$$extract UNROUTED=0 ODB_IN=$(2) \
	        RCX_RULES=$$rules SPEF=$(METAL)/timing/$(1)/$$corner.spef REPORT=$(METAL)/timing/$(1)/$${corner}_$$mode.rpt \
	        $(PNR_EXE) -no_init -no_splash -threads 2 -exit eco/metal/timing.tcl > $$log 2>&1; \
	      echo $$? > $$log.status; \
	    done ) & \
	done; \
	wait; \
	status=0; for corner in $(METAL_CORNERS); do for mode in func shift; do \
	  log=$(METAL_LOGS)/$(1)_timing_$${corner}_$$mode.log; \
	  test "$$(cat $$log.status 2>/dev/null)" = 0 || { echo "eco-metal: $$log ended with an error"; tail -5 $$log; status=1; }; \
	  grep -h "^eco_timing: .* WNS" $$log && grep -h "^eco_timing: .* missed" $$log || status=1; \
	done; done; exit $$status
endef

# Timing of the final layout at each corner, and the nets and layers that differ from the start
$(eval $(call metal_hash,5_check,4_gds,eco/metal/timing.tcl eco/metal/net_diff.py))
$(METAL_STAMPS)/5_check.done: $(METAL_STAMPS)/5_check.sha | $(METAL_STAMPS)/4_gds.done
	$(call metal_timing,final,$(METAL_FINAL)/$(DESIGN).odb)
	@! grep -h "^eco_timing: final .*\(WNS -\|slew [1-9]\|capacitance [1-9]\|fanout [1-9]\)" $(METAL_LOGS)/final_timing_*.log || \
	  { echo "eco-metal: the final layout misses timing or an electrical limit"; exit 1; }
	python3 eco/metal/net_diff.py $(METAL)/0_start.def $(METAL_FINAL)/$(DESIGN).def --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  --allowed $(METAL)/reports/touched_names.txt --report $(METAL)/reports/changes.tsv > $(METAL_LOGS)/net_diff.log 2>&1; \
	  status=$$?; cat $(METAL_LOGS)/net_diff.log; exit $$status
	@touch $@

.PHONY: eco-metal
eco-metal: $(METAL_STAMPS)/5_check.done $(METAL_STAMPS)/synth.done

# Logic checks of the rewired netlist, which hold before routing: four-state resets, with CONTROL read,
# on the patched RTL and the netlist, and equivalence of the netlist with the patched RTL
METAL_NETLIST ?= $(METAL)/1_rewire.v

.PHONY: metal-xprop metal-equivalence
metal-xprop: $(METAL_STAMPS)/src.done $(METAL_STAMPS)/1_rewire.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop_reset.py --design $(METAL_DESIGN) --netlist $(METAL_NETLIST) \
	  --work build/checks/xprop_reset_metal

# Seen failing: copies of the netlist whose active clip_pause flop takes its own output or the hold bit
# in place of the mux that loads zero while take is low, so the flop keeps its unknown power-up value.
# The target passes only when the check fails on every copy.
PAUSE_FLOP = $(shell awk -F'\t' '$$4 == "u_register_file.clip_pause" && $$2 == "Q" {print $$1}' eco/metal/spare_map.tsv)
PAUSE_BAD_NETS = $(shell awk -F'\t' '$$2 == "Q" && ($$4 == "u_register_file.clip_pause" || $$4 == "u_register_file.hold_clip_pause") {print $$3}' eco/metal/spare_map.tsv)

.PHONY: metal-xprop-bad
metal-xprop-bad: $(METAL_STAMPS)/src.done $(METAL_STAMPS)/1_rewire.done
	@mkdir -p build/checks/xprop_reset_metal_bad
	@test -n "$(PAUSE_FLOP)" -a -n "$(PAUSE_BAD_NETS)" || { echo "metal-xprop-bad: FAIL, the spare map names no clip_pause flop"; exit 1; }
	@for net in $(PAUSE_BAD_NETS); do \
	  copy=build/checks/xprop_reset_metal_bad/$$net.v; \
	  sed '/ $(PAUSE_FLOP) (/s/\.D([^)]*)/.D('$$net')/' $(METAL_NETLIST) > $$copy; \
	  if cmp -s $(METAL_NETLIST) $$copy; then echo "metal-xprop-bad: FAIL, no D pin of $(PAUSE_FLOP) to change"; exit 1; fi; \
	  echo "metal-xprop-bad: $(PAUSE_FLOP) D on $$net in place of the mux that loads zero"; \
	  if SIM_CMD="$(SIM_CMD)" python3 scripts/xprop_reset.py --design $(METAL_DESIGN) --netlist $$copy \
	       --work build/checks/xprop_reset_metal_bad/$$net > build/checks/xprop_reset_metal_bad/$$net.log 2>&1; then \
	    echo "metal-xprop-bad: FAIL, the check passed on that copy"; exit 1; fi; \
	  grep "^xprop_reset: netlist: FAIL,\|^xprop_reset: FAIL" build/checks/xprop_reset_metal_bad/$$net.log; \
	  grep -q "^xprop_reset: netlist: FAIL, .*active clip_pause unknown in [1-9]" build/checks/xprop_reset_metal_bad/$$net.log || \
	    { echo "metal-xprop-bad: FAIL, the check failed on that copy for another reason than the active clip_pause bit"; exit 1; }; \
	done; echo "metal-xprop-bad: pass, the check failed on every copy because the active clip_pause bit stayed unknown"

# Seen failing on the RTL: a register file whose APB reset clears the active clip_pause
BAD_RTL = build/checks/xprop_reset_metal_bad_rtl

.PHONY: metal-xprop-bad-rtl
metal-xprop-bad-rtl: $(METAL_STAMPS)/src.done
	@mkdir -p $(BAD_RTL)
	@sed -e 's/^  always_ff @(posedge active_clk) begin$$/  always_ff @(posedge active_clk or negedge apb_rst_n) begin/' \
	  -e 's/^    clip_pause <= take && hold_clip_pause;$$/    clip_pause <= apb_rst_n \&\& take \&\& hold_clip_pause;/' \
	  $(METAL_SRC)/rtl/register_file.sv > $(BAD_RTL)/register_file.sv
	@test "$$(diff $(METAL_SRC)/rtl/register_file.sv $(BAD_RTL)/register_file.sv | grep -c '^>')" = 2 || \
	  { echo "metal-xprop-bad-rtl: FAIL, no active clip_pause register to change"; exit 1; }
	@echo "metal-xprop-bad-rtl: active clip_pause cleared by the APB reset"
	@if SIM_CMD="$(SIM_CMD)" python3 scripts/xprop_reset.py --design $(METAL_DESIGN) \
	     --replace $(filter %/register_file.sv,$(METAL_RTL_FILES))=$(BAD_RTL)/register_file.sv \
	     --work $(BAD_RTL) > $(BAD_RTL)/check.log 2>&1; then \
	  echo "metal-xprop-bad-rtl: FAIL, the check passed on that copy"; exit 1; fi
	@grep "^xprop_reset: rtl: FAIL,\|^xprop_reset: FAIL" $(BAD_RTL)/check.log
	@grep -q "^xprop_reset: rtl: .*FAIL active clip_pause in the APB reset alone is 0, expected 1" $(BAD_RTL)/check.log || \
	  { echo "metal-xprop-bad-rtl: FAIL, the check failed on that copy for another reason than the APB reset"; exit 1; }
	@echo "metal-xprop-bad-rtl: pass, the check failed because the APB reset cleared the active clip_pause bit"

metal-equivalence: $(METAL_STAMPS)/synth.done $(METAL_STAMPS)/1_rewire.done
	EQCHECK_RESET=4 $(if $(filter %/final/$(DESIGN).v,$(METAL_NETLIST)),EQCHECK_GATE_COPIES=$(GATE_COPY_SUFFIX)) \
	  DESIGN=$(DESIGN) RTL_FILES="$(METAL_RTL_FILES)" NETLIST=$(METAL_NETLIST) STAGES=$(METAL)/synth/stages \
	  WORK=$(ROOT)/build/checks/equivalence_metal NUM_CORES=$(NUM_CORES) $(EQCHECK_CMD)

# Four-state resets and the floorplan on the ECO's routed layout. The spare report stays the release's,
# since the fix moves no cell.
.PHONY: metal-xprop-final metal-floorplan-final
metal-xprop-final: $(METAL_STAMPS)/src.done $(METAL_STAMPS)/3_final.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop_reset.py --design $(METAL_DESIGN) --netlist $(METAL_FINAL)/$(DESIGN).v \
	  --work build/checks/xprop_reset_metal_final

metal-floorplan-final: $(METAL_STAMPS)/src.done $(METAL_STAMPS)/3_final.done
	DEF=$(METAL_FINAL)/$(DESIGN).def FINAL_DEF=$(METAL_FINAL)/$(DESIGN).def CONFIG=$(ROOT)/flow/config.mk \
	  SPARE_REPORT=$(BUILD)/reports/sky130hd/$(DESIGN)/base/spares.tsv REVISION_RTL=$(METAL_SRC)/rtl/register_file.sv \
	  $(PNR_CMD) scripts/check_floorplan.tcl

# Access point of every spare output left open on the ECO's routed layout
.PHONY: metal-access-probe
metal-access-probe: $(METAL_STAMPS)/3_final.done
	python3 scripts/spare_access_probe.py $(METAL_FINAL)/$(DESIGN).def --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  --cell-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach lef,$(SRAM_LEFS),--sram-lef $(lef)) \
	  --router "$(PNR_EXE) -no_init -no_splash -threads 2 -exit" --work $(METAL)/access_probe --jobs 4

# Checks of the fixed layout, as make signoff runs them on revision 3.0's
.PHONY: metal-signoff-run metal-clock-report metal-port-paths metal-check-scan-final \
        metal-equivalence-final metal-clip-proofs metal-views metal-image metal-spares-image
METAL_CHECKS = $(ROOT)/build/checks

metal-signoff-run: $(METAL_STAMPS)/5_check.done $(METAL_STAMPS)/synth.done
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

metal-clock-report: $(METAL_STAMPS)/3_final.done
	@status=0; \
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  CORNER=$$corner PROJECT_DIR=$(ROOT) CELL_LIB_DIR=$(CELL_LIB_DIR) RULES_DIR=$(RCX_DIR) \
	    ODB=$(METAL_FINAL)/$(DESIGN).odb $(PNR_CMD) flow/clock_report.tcl > $(METAL_LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep "^clock_report:" $(METAL_LOGS)/clock_report_$$corner.log || tail -20 $(METAL_LOGS)/clock_report_$$corner.log; \
	done; \
	exit $$status

metal-port-paths: $(METAL_STAMPS)/3_final.done
	CORNER=ss_100C_1v60 PORT_PATH_LIMIT=1.0 PROJECT_DIR=$(ROOT) CELL_LIB_DIR=$(CELL_LIB_DIR) RULES_DIR=$(RCX_DIR) \
	  ODB=$(METAL_FINAL)/$(DESIGN).odb $(PNR_CMD) flow/port_paths.tcl > $(METAL_LOGS)/port_paths.log 2>&1; \
	  status=$$?; grep "^port_paths:" $(METAL_LOGS)/port_paths.log || tail -20 $(METAL_LOGS)/port_paths.log; exit $$status

metal-check-scan-final: $(METAL_STAMPS)/3_final.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/scan_shift.py $(METAL_FINAL)/$(DESIGN).v --work $(METAL_CHECKS)/scan_shift_metal

# The fixed netlist against the patched RTL, from both resets as for revision 3.0's routed netlist
metal-equivalence-final: $(METAL_STAMPS)/synth.done $(METAL_STAMPS)/3_final.done
	$(MAKE) --no-print-directory metal-equivalence METAL_NETLIST=$(METAL_FINAL)/$(DESIGN).v

# The copy's own harness, whose checker takes clip_pause
metal-clip-proofs: $(METAL_STAMPS)/src.done
	python3 $(METAL_SRC)/formal/clip_proofs.py --rtl $(METAL_SRC)/rtl --work $(METAL_CHECKS)/clip_proofs_metal

# Views of the fixed database, with revision 3.0's kit copy and SRAM views
FIX_DB = $(METAL_FINAL)
FIX_LIB_DIR = $(RELEASE_LIB_DIR)
FIX_RCX_DIR = $(RELEASE_RCX_DIR)
FIX_PLATFORM = $(RELEASE_PLATFORM)
FIX_SRAM_VIEWS = $(RELEASE_SRAM_VIEWS)
FIX_EXTRA = $(RELEASE_EXTRA)
FIX_VIEWS = $(ROOT)/build/views/fix
$(eval $(call views_of,fix,FIX))

metal-views: $(METAL_STAMPS)/4_gds.done
	$(MAKE) --no-print-directory views-fix

metal-image: $(METAL_STAMPS)/3_final.done
	QT_QPA_PLATFORM=offscreen DEF=$(METAL_FINAL)/$(DESIGN).def PNG=$(METAL_FINAL)/$(DESIGN).png \
	  openroad -no_init -no_splash -exit flow/image.tcl

# Equivalence must find a wrong connection: a copy of the fixed netlist whose CONTROL[5] read-back takes
# the hold bit in place of the staged bit
METAL_BAD_NETLIST = $(METAL)/equivalence_bad/$(DESIGN).v
.PHONY: metal-equivalence-bad
metal-equivalence-bad: $(METAL_STAMPS)/synth.done $(METAL_STAMPS)/3_final.done
	@mkdir -p $(dir $(METAL_BAD_NETLIST))
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r'(spare_g11_mux2_1 +\(\.A0\()metal_staged_clip_pause\)', r'\1metal_hold_clip_pause)', text); \
	  sys.exit('metal-equivalence-bad: no A0 pin of spare_g11_mux2_1 on metal_staged_clip_pause') if count != 1 else None; \
	  open(sys.argv[2], 'w').write(text)" $(METAL_FINAL)/$(DESIGN).v $(METAL_BAD_NETLIST)
	@EQCHECK_RESET=4 EQCHECK_GATE_COPIES=$(GATE_COPY_SUFFIX) DESIGN=$(DESIGN) RTL_FILES="$(METAL_RTL_FILES)" \
	  NETLIST=$(METAL_BAD_NETLIST) STAGES=$(METAL)/synth/stages WORK=$(ROOT)/build/checks/equivalence_metal_bad \
	  NUM_CORES=$(NUM_CORES) $(EQCHECK_CMD); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "metal-equivalence-bad: pass, the wrong connection is found (exit 1)"; \
	  else echo "metal-equivalence-bad: FAIL, exit $$status on the netlist with a wrong connection, 1 expected"; exit 1; fi

# Picture of the spare groups on the fixed layout, with the spares that the fix used ringed
metal-spares-image: $(METAL_STAMPS)/3_final.done
	$(PYTHON_EXE) flow/spares_image.py $(METAL_FINAL)/$(DESIGN).def $(METAL_FINAL)/spares.png \
	  "debayer_engine release 3.1 spare groups, used spares ringed, drawn by flow/spares_image.py" \
	  --groups $(BUILD)/reports/sky130hd/$(DESIGN)/base/spares.tsv --used $(METAL)/reports/spares_used.tsv \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach lef,$(SRAM_LEFS),--lef $(lef))

# Proofs of the surviving mutants on the patched RTL, which sign-off's draw leaves as on revision 3.0
.PHONY: metal-mutant-proofs
metal-mutant-proofs: $(METAL_STAMPS)/src.done
	python3 formal/mutant_proofs.py --rtl $(METAL_SRC)/rtl --design $(METAL_DESIGN) --formal $(METAL_SRC)/formal \
	  --work $(METAL_CHECKS)/mutant_proofs_metal
