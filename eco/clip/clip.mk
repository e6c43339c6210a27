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

# Copy the frozen RTL and bench and apply the change to the copy
$(eval $(call clip_hash,src,,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(CLIP_PATCHES)))
$(CLIP_STAMPS)/src.done: $(CLIP_STAMPS)/src.sha
	rm -rf $(CLIP_SRC)
	mkdir -p $(CLIP_SRC)
	cp -r rtl tb $(CLIP_SRC)/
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
$(eval $(call clip_hash,1_insert,0_start synth,eco/clip/cones.py eco/clip/insert.tcl eco/common.tcl flow/pre_global_route.tcl tools/pre_global_route.tcl))
$(CLIP_STAMPS)/1_insert.done: $(CLIP_STAMPS)/1_insert.sha | $(CLIP_STAMPS)/0_start.done $(CLIP_STAMPS)/synth.done
	@mkdir -p $(CLIP)/reports
	python3 eco/clip/cones.py --synth $(CLIP)/synth/$(DESIGN).v --start $(CLIP)/0_start.v --out $(CLIP)/patch.tsv
	@echo "eco-clip: inserting the patch"
	$(call clip_session,1_insert,eco/clip/insert.tcl,ODB_IN=$(CLIP)/0_start.odb ODB_OUT=$(CLIP)/1_insert.odb \
	  PATCH=$(CLIP)/patch.tsv SPACER_LIST=$(CLIP)/spacers.tsv CELL_LIST=$(CLIP)/reports/added.tsv)
	@touch $@
