# Cut-short flag and output loads by metal-only ECO on the clipped-pixel database

METAL = $(ROOT)/build/eco_metal
METAL_STAMPS = $(METAL)/stamps
METAL_LOGS = $(METAL)/logs
METAL_SRC = $(METAL)/src
METAL_FINAL = $(METAL)/final
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))
METAL_DESIGN = designs/$(DESIGN)_metal.json
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')

# Stage hashes in the ECO's own stamps: $(1) stage, $(2) earlier stages, $(3) input files, $(4) settings
define metal_hash
$(METAL_STAMPS)/$(1).sha: FORCE $(foreach stage,$(2),$(METAL_STAMPS)/$(stage).sha)
	@mkdir -p $(METAL_STAMPS)
	@{ echo "$(sort $(3)) $(4)"; cat $(foreach stage,$(2),$(METAL_STAMPS)/$(stage).sha) $(sort $(3)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco-metal $(1): inputs changed"; fi
endef

# Run one session of a stage on the router: $(1) log name, $(2) script, $(3) environment
define metal_session
	@mkdir -p $(METAL_LOGS)
	@$(ECO_ENV) $(3) $(PNR_CMD) $(2) > $(METAL_LOGS)/$(1).log 2>&1 || { tail -30 $(METAL_LOGS)/$(1).log; exit 1; }
	@grep "^eco_metal\|^\[ERROR" $(METAL_LOGS)/$(1).log || true
endef

# Copy the frozen RTL, bench and proof harnesses, and apply release 1.1's change and then this one
.PHONY: metal-src
$(eval $(call metal_hash,src,,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard formal/*.sv) $(CLIP_PATCHES) $(METAL_PATCHES)))
$(METAL_STAMPS)/src.done: $(METAL_STAMPS)/src.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb formal $(METAL_SRC)/
	for patch in $(CLIP_PATCHES) $(METAL_PATCHES); do \
	  echo "eco-metal: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	@! find $(METAL_SRC) -name '*.rej' | grep .
	@touch $@

metal-src: $(METAL_STAMPS)/src.done

# Synthesize the changed RTL with the updated kit, as sign-off's reference for the ECO database
$(eval $(call metal_hash,synth,src,$(SDC) tools/synth.tcl kit/banned_cells.txt $(ECO_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib))
$(METAL_STAMPS)/synth.done: $(METAL_STAMPS)/synth.sha | $(METAL_STAMPS)/src.done $(if $(ECO_KIT_TARGET),$(ECO_KIT_TARGET))
	@mkdir -p $(METAL_LOGS)
	SYNTH_DIR=$(METAL)/synth NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN) SDC_FILE=$(SDC) RTL_FILES="$(METAL_RTL_FILES)" \
	  CELL_LIB=$(ECO_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib TECH_LEF=$(ECO_KIT)/lef/sky130_fd_sc_hd.tlef \
	  SC_LEF=$(ECO_KIT)/lef/sky130_fd_sc_hd_merged.lef \
	  DONT_USE_CELLS="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* $(ECO_BANNED)" \
	  $(SYNTH_CMD) > $(METAL_LOGS)/synth.log 2>&1 || { tail -20 $(METAL_LOGS)/synth.log; exit 1; }
	@! grep -q $(foreach cell,$(ECO_BANNED),-e $(subst *,,$(cell))) $(METAL)/synth/$(DESIGN).v || \
	  { echo "eco-metal synth: a banned cell is in the netlist"; exit 1; }
	@cat $(METAL)/synth/cell_count.txt
	@touch $@

# Copy the released clipped-pixel database, and stop unless its DEF is the one that release 1.1 signed
$(eval $(call metal_hash,0_start,,$(CLIP_FINAL)/$(DESIGN).odb $(CLIP_FINAL)/$(DESIGN).def eco/metal/start.sha256))
$(METAL_STAMPS)/0_start.sha: $(CLIP_STAMPS)/9_check.done
$(METAL_STAMPS)/0_start.done: $(METAL_STAMPS)/0_start.sha | $(CLIP_STAMPS)/9_check.done
	@mkdir -p $(METAL)
	cp $(CLIP_FINAL)/$(DESIGN).odb $(METAL)/0_start.odb
	cp $(CLIP_FINAL)/$(DESIGN).def $(METAL)/0_start.def
	cp $(CLIP_FINAL)/$(DESIGN).v $(METAL)/0_start.v
	cd $(METAL) && sed 's/$(DESIGN).def/0_start.def/' $(ROOT)/eco/metal/start.sha256 | sha256sum -c -
	@touch $@

# Rewire the spare cells by the spare map, join each used spare flop to a clock leaf and a chain, and
# list the nets that the change cut, joined or created
$(eval $(call metal_hash,1_rewire,0_start,eco/metal/rewire.tcl eco/metal/spare_map.tsv eco/common.tcl))
$(METAL_STAMPS)/1_rewire.done: $(METAL_STAMPS)/1_rewire.sha | $(METAL_STAMPS)/0_start.done
	@mkdir -p $(METAL)/reports
	$(call metal_session,1_rewire,eco/metal/rewire.tcl,DEF_IN=$(METAL)/0_start.def SRAM_LEFS="$(ECO_SRAM_LEFS)" ODB_OUT=$(METAL)/1_rewire.odb \
	  DEF_OUT=$(METAL)/1_rewire.def SPARE_MAP=$(ROOT)/eco/metal/spare_map.tsv TOUCHED_LIST=$(METAL)/reports/touched_nets.tsv \
	  SPARE_REPORT=$(METAL)/reports/spares_used.tsv)
	@touch $@

# Route the touched nets alone, with every other net held in place, and stop unless only they differ.
# The nets in eco/metal/low_nets.txt go first, on met1 and met2: read data bit 28 runs about 530 um to
# an input of one flop, and on met4 its side area is twice what the antenna rule allows, with no layer
# above to jump to. Its flop's old tie net goes with it, since that net's old wire covers the pin.
$(eval $(call metal_hash,2_route,1_rewire,eco/metal/route.tcl eco/metal/splice.py eco/metal/net_diff.py eco/metal/low_nets.txt eco/metal/read_def.tcl eco/common.tcl flow/config.mk))
$(METAL_STAMPS)/2_route.done: $(METAL_STAMPS)/2_route.sha | $(METAL_STAMPS)/1_rewire.done
	@echo "eco-metal: routing the touched nets"
	cut -f1 $(METAL)/reports/touched_nets.tsv > $(METAL)/reports/touched_names.txt
	grep -v -x -f eco/metal/low_nets.txt $(METAL)/reports/touched_names.txt > $(METAL)/reports/touched_later.txt
	@test $$(grep -c -x -f eco/metal/low_nets.txt $(METAL)/reports/touched_names.txt) -eq $$(grep -c . eco/metal/low_nets.txt) || \
	  { echo "eco-metal: a net of eco/metal/low_nets.txt is not touched"; exit 1; }
	$(call metal_session,2_route_low,eco/metal/route.tcl,DEF_IN=$(METAL)/1_rewire.def DEF_OUT=$(METAL)/2_route_low.def \
	  TOUCHED=$(ROOT)/eco/metal/low_nets.txt WAITING=$(METAL)/reports/touched_later.txt SRAM_LEFS="$(ECO_SRAM_LEFS)" \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met2 \
	  DRC_REPORT=$(METAL)/reports/route_low_drc.rpt ANTENNA_REPORT=$(METAL)/reports/antenna_low.rpt)
	$(call metal_session,2_route,eco/metal/route.tcl,DEF_IN=$(METAL)/2_route_low.def DEF_OUT=$(METAL)/2_route.def \
	  TOUCHED=$(METAL)/reports/touched_later.txt SRAM_LEFS="$(ECO_SRAM_LEFS)" $(ECO_ROUTING) \
	  DRC_REPORT=$(METAL)/reports/route_drc.rpt ANTENNA_REPORT=$(METAL)/reports/antenna.rpt)
	$(call metal_session,2_route_db,eco/metal/read_def.tcl,DEF_IN=$(METAL)/2_route.def ODB_OUT=$(METAL)/2_route.odb \
	  DEF_START=$(METAL)/0_start.def SRAM_LEFS="$(ECO_SRAM_LEFS)")
	@touch $@

# Extract at each corner and time both modes, the corners side by side: $(1) stage, $(2) database
define metal_timing
	@mkdir -p $(METAL)/timing/$(1) $(METAL_LOGS)
	@for corner in $(ECO_CORNERS); do \
	  ( rules=$(ECO_KIT)/rcx/rules.openrcx.sky130A.$$(case $$corner in ss*) echo max;; tt*) echo nom;; *) echo min;; esac).calibre; \
	    for mode in func shift; do \
	      extract=$$(test $$mode = func && echo 1 || echo 0); \
	      log=$(METAL_LOGS)/$(1)_timing_$${corner}_$$mode.log; \
	      $(ECO_ENV) NUM_CORES=2 STAGE=$(1) CORNER=$$corner MODE=$$mode EXTRACT=$$extract UNROUTED=0 ODB_IN=$(2) \
	        RCX_RULES=$$rules SPEF=$(METAL)/timing/$(1)/$$corner.spef REPORT=$(METAL)/timing/$(1)/$${corner}_$$mode.rpt \
	        $(PNR_EXE) -no_init -no_splash -threads 2 -exit eco/timing.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	    done ) & \
	done; \
	wait; \
	status=0; for corner in $(ECO_CORNERS); do for mode in func shift; do \
	  grep -h "^eco_timing: .* \(WNS\|missed\)" $(METAL_LOGS)/$(1)_timing_$${corner}_$$mode.log || status=1; \
	done; done; exit $$status
endef

# Final database, DEF, netlist and constraints
$(eval $(call metal_hash,3_final,2_route,eco/final.tcl eco/metal/read_def.tcl))
$(METAL_STAMPS)/3_final.done: $(METAL_STAMPS)/3_final.sha | $(METAL_STAMPS)/2_route.done
	@mkdir -p $(METAL_FINAL)
	$(call metal_session,3_final,eco/final.tcl,ODB_IN=$(METAL)/2_route.odb FINAL_DIR=$(METAL_FINAL))
	@touch $@

# GDS by the platform copy's merge, with the .lyt's LEF paths counted from the DEF's folder
$(eval $(call metal_hash,4_gds,3_final,$(ECO_SRAM_LEFS) $(ECO_SRAM_GDS)))
$(METAL_STAMPS)/4_gds.done: $(METAL_STAMPS)/4_gds.sha | $(METAL_STAMPS)/3_final.done
	@echo "eco-metal: merging the GDS"
	@mkdir -p $(METAL)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_KIT)/platform/sky130hd.lyt \
	  --output $(METAL)/objects/klayout.lyt --reference-dir $(METAL_FINAL) \
	  --lef-files $(ECO_KIT)/platform/lef/sky130_fd_sc_hd.tlef $(ECO_KIT)/platform/lef/sky130_fd_sc_hd_merged.lef $(ECO_SRAM_LEFS)
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(METAL_FINAL)/$(DESIGN).def \
	  -rd in_files="$(ECO_KIT)/platform/gds/sky130_fd_sc_hd.gds $(ECO_SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$(METAL_FINAL)/$(DESIGN).gds -rd tech_file=$(METAL)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(METAL_LOGS)/4_gds.log 2>&1 || { tail -20 $(METAL_LOGS)/4_gds.log; exit 1; }
	@! grep -i "^\[ERROR\]\|warning.*via" $(METAL_LOGS)/4_gds.log
	@touch $@

# Timing of the final layout, the change count against the start, and the nets and layers that
# differ from the start
$(eval $(call metal_hash,5_check,4_gds,eco/timing.tcl scripts/check_eco.tcl eco/metal/net_diff.py))
$(METAL_STAMPS)/5_check.done: $(METAL_STAMPS)/5_check.sha | $(METAL_STAMPS)/4_gds.done
	$(call metal_timing,final,$(METAL_FINAL)/$(DESIGN).odb)
	@! grep -h "^eco_timing: final .*\(WNS -\|slew [1-9]\|capacitance [1-9]\|fanout [1-9]\)" $(METAL_LOGS)/final_timing_*.log || \
	  { echo "eco-metal: the final layout misses timing or an electrical limit"; exit 1; }
	@tclsh scripts/check_eco.tcl $(METAL)/0_start.def $(METAL_FINAL)/$(DESIGN).def > $(METAL_LOGS)/check_eco.log 2>&1; \
	  status=$$?; cat $(METAL_LOGS)/check_eco.log; exit $$status
	python3 eco/metal/net_diff.py $(METAL)/0_start.def $(METAL_FINAL)/$(DESIGN).def --lef $(ECO_KIT)/lef/sky130_fd_sc_hd.tlef \
	  --allowed $(METAL)/reports/touched_names.txt --report $(METAL)/reports/changes.tsv
	@touch $@

.PHONY: eco-metal
eco-metal: $(METAL_STAMPS)/5_check.done $(METAL_STAMPS)/synth.done

# Probe each spare group's open outputs for pin access with every other net held: a group's outputs
# are joined on one net and routed alone, and the router names the pins that it cannot reach
METAL_GROUPS = $(shell seq -f 'spare_g%02g' 0 22)
define metal_probe
$(METAL)/probe/$(1).done: $(METAL_STAMPS)/0_start.done eco/metal/access_probe.tcl eco/metal/route.tcl
	@mkdir -p $(METAL)/probe
	@$(ECO_ENV) GROUP=$(1) DEF_IN=$(METAL)/0_start.def DEF_OUT=$(METAL)/probe/$(1).def TOUCHED=$(METAL)/probe/$(1).txt \
	  SRAM_LEFS="$(ECO_SRAM_LEFS)" $(PNR_EXE) -no_init -no_splash -threads 2 -exit eco/metal/access_probe.tcl \
	  > $(METAL)/probe/$(1).probe.log 2>&1 || { tail -5 $(METAL)/probe/$(1).probe.log; exit 1; }
	@-$(ECO_ENV) $(ECO_ROUTING) DEF_IN=$(METAL)/probe/$(1).def DEF_OUT=$(METAL)/probe/$(1)_routed.def TOUCHED=$(METAL)/probe/$(1).txt \
	  SRAM_LEFS="$(ECO_SRAM_LEFS)" $(PNR_EXE) -no_init -no_splash -threads 2 -exit eco/metal/route.tcl \
	  > $(METAL)/probe/$(1).route.log 2>&1
	@grep -q "global route done" $(METAL)/probe/$(1).route.log || { echo "$(1): the probe route did not start"; exit 1; }
	@touch $$@
endef
$(foreach group,$(METAL_GROUPS),$(eval $(call metal_probe,$(group))))

.PHONY: metal-access-probe
metal-access-probe: $(foreach group,$(METAL_GROUPS),$(METAL)/probe/$(group).done)
	@for group in $(METAL_GROUPS); do \
	  line=$$(grep -h "ERROR DRT-0073" $(METAL)/probe/$$group.route.log | sed 's/.*pins have none (\(.*\))\..*/\1/'); \
	  echo "$$group: $${line:-every output reached}"; \
	done

# Sign-off's checks of the changed RTL that need only the sources
.PHONY: metal-bench-check
metal-bench-check: $(METAL_STAMPS)/src.done $(KIT_STAMPS)/kit_update.done
	signoff run signoff/$(DESIGN)_metal.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff_ci_metal

# Hand mutants of the cut-short flag, each run through every run of the patched bench
.PHONY: metal-hand-mutants
metal-hand-mutants: $(METAL_STAMPS)/src.done
	python3 eco/metal/hand_mutants.py --source $(METAL_SRC) --work $(METAL)/hand_mutants --jobs 4 --design-first
