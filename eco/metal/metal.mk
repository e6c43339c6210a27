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
	$(call metal_session,1_rewire,eco/metal/rewire.tcl,ODB_IN=$(METAL)/0_start.odb ODB_OUT=$(METAL)/1_rewire.odb \
	  DEF_OUT=$(METAL)/1_rewire.def SPARE_MAP=$(ROOT)/eco/metal/spare_map.tsv TOUCHED_LIST=$(METAL)/reports/touched_nets.tsv \
	  SPARE_REPORT=$(METAL)/reports/spares_used.tsv)
	@touch $@
