# Debayer engine build

ROOT := $(abspath .)
# Thread count of the layout tools. The router and the repairs give the same layout at a fixed count, and
# revision 5.0's release layout is made at 4 (record r37)
NUM_CORES ?= 4
BUILD = $(ROOT)/build/flow
STAMPS = $(BUILD)/stamps
DESIGN = debayer_engine
SDC = constraints/debayer_engine.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include kit/kit.mk

# Updated kit: the platform, Liberty and extraction rules that kit/update_kit.tcl writes
KIT = $(KIT_UPDATE)
PLATFORM_DIR = $(KIT)/platform
CELL_LIB_DIR = $(KIT)/lib
RCX_DIR = $(KIT)/rcx
BANNED_CELLS = $(shell grep -v '^\#' kit/banned_cells.txt)
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
RESULTS = $(BUILD)/results/sky130hd/$(DESIGN)/base
FLOW_CONFIG ?= flow/config.mk
# The planned scan enable tree reaches its farthest flops about 12.3 ns after the clock at ss, so the
# flow gives the test inputs two pixel periods (the constraints give the reason); sign-off never reads it
TEST_INPUT_CYCLES ?= 2
# Another draw of the layout takes a global placement seed; the release leaves it empty
PLACEMENT_SEED ?=
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) \
       WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) TEST_INPUT_CYCLES=$(TEST_INPUT_CYCLES) \
       PLATFORM_DIR=$(PLATFORM_DIR) CELL_LIB_DIR=$(CELL_LIB_DIR) RCX_DIR=$(RCX_DIR) $(FLOW_TOOL) \
       $(if $(PLACEMENT_SEED),PLACEMENT_SEED=$(PLACEMENT_SEED))
PLACED_DEF = $(BUILD)/placed.def
PLACED_NETLIST = $(BUILD)/placed.v

.PHONY: all synth floorplan place cts route gds clock-report port-paths access-probe spares-image layout-image ci ci-flow ci-equivalence ci-early check-floorplan image congestion study study-units clean-flow FORCE

all: gds

# Stage hashes: a stage runs again only when the content of its inputs, or of an earlier stage's, changes
# $(1) stage, $(2) earlier stage, $(3) input files, $(4) settings that are no file
define stage_hash
$(STAMPS)/$(1).sha: FORCE $(if $(2),$(STAMPS)/$(2).sha)
	@mkdir -p $(STAMPS)
	@{ echo "$(sort $(3))$(if $(4), $(4))"; cat $(if $(2),$(STAMPS)/$(2).sha) $(sort $(3)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis
$(eval $(call stage_hash,synth,,$(RTL_FILES) $(SDC) tools/synth.tcl kit/banned_cells.txt $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib,$(if $(filter-out 1,$(TEST_INPUT_CYCLES)),TEST_INPUT_CYCLES=$(TEST_INPUT_CYCLES))))
$(STAMPS)/synth.sha: | $(KIT_STAMPS)/kit_update.done
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	@echo "synth: $(words $(RTL_FILES)) source files"
	SYNTH_DIR=$(BUILD)/synth NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN) SDC_FILE=$(SDC) TEST_INPUT_CYCLES=$(TEST_INPUT_CYCLES) \
	  RTL_FILES="$(RTL_FILES)" CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  DONT_USE_CELLS="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* $(BANNED_CELLS)" \
	  $(SYNTH_CMD) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@! grep -q $(foreach cell,$(BANNED_CELLS),-e $(subst *,,$(cell))) $(BUILD)/synth/$(DESIGN).v || \
	  { echo "synth: a banned cell is in the netlist"; exit 1; }
	@cat $(BUILD)/synth/cell_count.txt
	@touch $@

synth: $(STAMPS)/synth.done

# Netlist into the flow, with SRAM views whose signal inputs take 0.5 ns, which sign-off reads as well,
# and SRAM abstracts whose inputs carry a gate area, so that antenna repair protects them. The database
# takes the cell LEF here, so a change to the kit copy's LEF starts the layout again.
$(eval $(call stage_hash,1_synth,synth,$(sort flow/config.mk $(FLOW_CONFIG) $(if $(filter flow/study/%,$(FLOW_CONFIG)),$(wildcard flow/study/*.mk))) flow/sram_views.sh $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef,$(if $(PLACEMENT_SEED),PLACEMENT_SEED=$(PLACEMENT_SEED))))
$(STAMPS)/1_synth.done: $(STAMPS)/1_synth.sha | $(STAMPS)/synth.done
	@mkdir -p $(BUILD)/kit $(RESULTS)
	flow/sram_views.sh $(SRAM_DIR) $(BUILD)/kit $(SRAMS)
	cp $(BUILD)/synth/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	@touch $@

# Flow stages: $(1) stage, $(2) earlier stage, $(3) own inputs, $(4) further steps of the stock flow
define flow_stage
$(eval $(call stage_hash,$(1),$(2),$(3)))
$(STAMPS)/$(1).done: $(STAMPS)/$(1).sha | $(STAMPS)/$(2).done
	@echo "$(1): running"
	@start=$$$$(date +%s); $(FLOW) do-$(1) $(4) > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }; \
	  echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s"
	@touch $$@
endef

$(eval $(call flow_stage,2_1_floorplan,1_synth,flow/post_floorplan.tcl flow/scan_swap.tcl))
$(eval $(call flow_stage,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl flow/regions.tcl flow/unit_assign.tcl flow/pins.tcl))
$(eval $(call flow_stage,2_3_floorplan_tapcell,2_2_floorplan_macro,flow/tapcell.tcl))
$(eval $(call flow_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call flow_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,))
$(eval $(call flow_stage,3_2_place_iop,3_1_place_gp_skip_io,))
$(eval $(call flow_stage,3_3_place_gp,3_2_place_iop,flow/global_place_post.tcl flow/scan_stitch.tcl flow/port_registers.tcl \
  flow/signal_trees.tcl flow/spares.tcl kit/banned_cells.txt))
$(eval $(call flow_stage,3_4_place_resized,3_3_place_gp,))
$(eval $(call flow_stage,3_5_place_dp,3_4_place_resized,flow/pre_detail_place.tcl flow/post_place.tcl flow/spare_access.tcl,do-3_place do-3_place.sdc))
$(eval $(call flow_stage,4_1_cts,3_5_place_dp,flow/pre_cts.tcl flow/clock_trunk.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/spare_access.tcl tools/pre_cts.tcl \
  $(SDC) tools/tools.mk,do-4_cts))

$(eval $(call flow_stage,5_1_grt,4_1_cts,flow/pre_global_route.tcl flow/sram_clock_pins.tcl flow/post_global_route.tcl flow/spare_access.tcl tools/pre_global_route.tcl tools/tools.mk))
$(eval $(call flow_stage,5_2_route,5_1_grt,tools/post_detail_route.tcl flow/tie_padding.tcl))
$(eval $(call flow_stage,5_3_fillcell,5_2_route,,do-5_route do-5_route.sdc))
$(eval $(call flow_stage,6_1_fill,5_3_fillcell,,do-6_1_fill.sdc do-6_final.sdc do-6_report))
$(eval $(call flow_stage,gds,6_1_fill,))

floorplan: $(STAMPS)/2_4_floorplan_pdn.done
place: $(STAMPS)/3_5_place_dp.done
cts: $(STAMPS)/4_1_cts.done
route: $(STAMPS)/5_3_fillcell.done
gds: $(STAMPS)/final.done

# Final layout where sign-off reads it: routed DEF, GDS, netlist and database
FINAL = $(BUILD)/final
$(eval $(call stage_hash,final,gds,))
$(STAMPS)/final.done: $(STAMPS)/final.sha | $(STAMPS)/gds.done
	@mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/$(DESIGN).def
	cp $(RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(FINAL)/$(DESIGN).v
	cp $(RESULTS)/6_final.odb $(FINAL)/$(DESIGN).odb
	cp $(RESULTS)/6_final.sdc $(FINAL)/$(DESIGN).sdc
	@touch $@

# Placed layout as DEF and netlist, for the checks
$(eval $(call stage_hash,export,3_5_place_dp,flow/export.tcl))
$(STAMPS)/export.done: $(STAMPS)/export.sha | $(STAMPS)/3_5_place_dp.done
	ODB=$(RESULTS)/3_5_place_dp.odb DEF=$(PLACED_DEF) NETLIST=$(PLACED_NETLIST) RESULTS_DIR=$(RESULTS) \
	  $(PNR_CMD) flow/export.tcl > $(BUILD)/export.log 2>&1 || { tail -20 $(BUILD)/export.log; exit 1; }
	@touch $@

# Continuous integration
ci-flow: $(STAMPS)/export.done
	@for mode in func shift; do \
	  SIGNOFF_MODE=$$mode CELL_LIB_DIR=$(CELL_LIB_DIR) ODB=$(RESULTS)/3_5_place_dp.odb SDC_FILE=$(ROOT)/$(SDC) PROJECT_DIR=$(ROOT) \
	    $(PNR_CMD) flow/ci_checks.tcl > $(BUILD)/ci_checks_$$mode.log 2>&1; \
	  grep "^ci_checks:" $(BUILD)/ci_checks_$$mode.log; \
	  grep -q "^ci_checks: pass ($$mode)" $(BUILD)/ci_checks_$$mode.log || exit 1; \
	done

ci-equivalence: $(STAMPS)/export.done
	DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" NETLIST=$(PLACED_NETLIST) STAGES=$(BUILD)/synth/stages \
	  WORK=$(BUILD)/equivalence NUM_CORES=$(NUM_CORES) $(EQCHECK_CMD)

ci-early: $(STAMPS)/export.done
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

check-floorplan: $(STAMPS)/export.done
	DEF=$(PLACED_DEF) FINAL_DEF=$(ROOT)/build/flow/final/$(DESIGN).def CONFIG=$(ROOT)/flow/config.mk \
	  $(PNR_CMD) scripts/check_floorplan.tcl

# Constraints on the placed design in both modes, with the SRAM views that sign-off reads: paths from
# scan_en to every scan enable and clock gate test enable in mode shift, and at most 0.5 ns of slew at
# every SRAM signal input. $(1) SDC, $(2) sign-off configuration, $(3) work folder
define check_constraints
	@mkdir -p $(3)
	@status=0; for mode in func shift; do \
	  SIGNOFF_MODE=$$mode SDC_FILE=$(1) SIGNOFF_CONFIG=$(2) WORK=$(3) DEF=$(PLACED_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	    CELL_LIB_DIR=$(CELL_LIB_DIR) $(PNR_CMD) scripts/check_constraints.tcl > $(3)/$$mode.log 2>&1 || status=1; \
	  grep "^check_constraints:" $(3)/$$mode.log || tail -20 $(3)/$$mode.log; \
	done; exit $$status
endef

check-constraints: $(STAMPS)/export.done
	$(call check_constraints,$(SDC),$(SIGNOFF_CONFIG),build/checks/constraints)

# The same on the routed layout with its tree and sign-off's slow-corner parasitics, which gives the
# settling time of scan_en in mode shift
SIGNOFF_OUT = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
check-constraints-final: $(STAMPS)/final.done
	@test -f $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef || \
	  { echo "check-constraints-final: FAIL, no sign-off parasitics in $(SIGNOFF_OUT); run make signoff-run first"; exit 1; }
	@mkdir -p build/checks/constraints_final
	@SIGNOFF_MODE=shift SDC_FILE=$(SDC) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) WORK=build/checks/constraints_final DEF=$(FINAL)/$(DESIGN).def \
	  SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef PLATFORM_DIR=$(PLATFORM_DIR) CELL_LIB_DIR=$(CELL_LIB_DIR) \
	  $(PNR_CMD) scripts/check_constraints.tcl > build/checks/constraints_final/shift.log 2>&1; status=$$?; \
	  grep "^check_constraints:" build/checks/constraints_final/shift.log || tail -20 build/checks/constraints_final/shift.log; exit $$status

# Copies of the constraints and the sign-off configuration that the check must fail on, made from the
# present files as release 4.0 had them: mode shift holding scan_en at 1, and the SRAM signal inputs
# waived to the SDC's 1.5 ns. Each copy is tried with the present other file, and the target passes only
# when the check fails on each for its own reason.
CONSTRAINTS_BAD = build/checks/constraints_bad
constraints_bad_copy = \
	echo "check-constraints-bad: $(4)"; \
	if $(MAKE) --no-print-directory check-constraints-run CHECK_SDC=$(1) CHECK_CONFIG=$(2) CHECK_WORK=$(3) > $(3).log 2>&1; then \
	  grep "^check_constraints:" $(3).log; echo "check-constraints-bad: FAIL, the check passed on that copy"; exit 1; fi; \
	grep "^check_constraints: FAIL" $(3).log; \
	grep -Eq "^check_constraints: FAIL  ($(5))" $(3).log && \
	  ! grep "^check_constraints: FAIL" $(3).log | grep -Evq "FAIL  ($(5))" || \
	  { echo "check-constraints-bad: FAIL, the check failed on that copy for another reason"; exit 1; }

.PHONY: check-constraints check-constraints-bad check-constraints-run
check-constraints-run:
	$(call check_constraints,$(CHECK_SDC),$(CHECK_CONFIG),$(CHECK_WORK))

check-constraints-bad: $(STAMPS)/export.done
	@rm -rf $(CONSTRAINTS_BAD) && mkdir -p $(CONSTRAINTS_BAD)
	@sed 's/^  set_case_analysis 1 \[get_ports test_mode\]$$/  set_case_analysis 1 [get_ports scan_en]\n&/' $(SDC) > $(CONSTRAINTS_BAD)/debayer_engine.sdc
	@test "$$(grep -c 'set_case_analysis 1 \[get_ports scan_en\]' $(CONSTRAINTS_BAD)/debayer_engine.sdc)" = 1 || \
	  { echo "check-constraints-bad: FAIL, no shift mode test_mode line to hold scan_en beside"; exit 1; }
	@{ cat $(SIGNOFF_CONFIG); printf '\n[[timing.macro_pin]]\nname = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*", "*u_macro/din0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0"]\nreason = "held to the SDC limit"\n'; } \
	  > $(CONSTRAINTS_BAD)/debayer_engine.toml
	@$(call constraints_bad_copy,$(CONSTRAINTS_BAD)/debayer_engine.sdc,$(SIGNOFF_CONFIG),$(CONSTRAINTS_BAD)/sdc,SDC with scan_en held at 1 in mode shift,shift: (setup|hold) from scan_en)
	@$(call constraints_bad_copy,$(SDC),$(CONSTRAINTS_BAD)/debayer_engine.toml,$(CONSTRAINTS_BAD)/config,configuration that waives the SRAM inputs to the SDC's limit,(func|shift): SRAM signal inputs held)
	@echo "check-constraints-bad: pass, the check fails with scan_en held in mode shift and with the SRAM inputs waived to the SDC's limit"


# Pixel clock tree on the routed layout, at each corner
clock-report: $(STAMPS)/final.done
	@status=0; \
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  CORNER=$$corner PROJECT_DIR=$(ROOT) CELL_LIB_DIR=$(CELL_LIB_DIR) RULES_DIR=$(RCX_DIR) ODB=$(FINAL)/$(DESIGN).odb $(PNR_CMD) flow/clock_report.tcl > $(BUILD)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep "^clock_report:" $(BUILD)/clock_report_$$corner.log || tail -20 $(BUILD)/clock_report_$$corner.log; \
	done; \
	exit $$status

# Port paths on the routed layout at the slow corner: each output from its register's clock pin and
# each input to its first register, against the specification's 1.0 ns
port-paths: $(STAMPS)/final.done
	CORNER=ss_100C_1v60 PORT_PATH_LIMIT=1.0 PROJECT_DIR=$(ROOT) CELL_LIB_DIR=$(CELL_LIB_DIR) RULES_DIR=$(RCX_DIR) \
	  ODB=$(FINAL)/$(DESIGN).odb $(PNR_CMD) flow/port_paths.tcl > $(BUILD)/port_paths.log 2>&1; \
	  status=$$?; grep "^port_paths:" $(BUILD)/port_paths.log || tail -20 $(BUILD)/port_paths.log; exit $$status

# Access point of every open spare output on the routed layout, as a metal fix would route it
SRAM_LEFS = $(foreach sram,$(SRAMS),$(BUILD)/kit/$(sram).lef)
access-probe: $(STAMPS)/final.done
	python3 scripts/spare_access_probe.py $(FINAL)/$(DESIGN).def --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  --cell-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach lef,$(SRAM_LEFS),--sram-lef $(lef)) \
	  --router "$(PNR_EXE) -no_init -no_splash -threads 2 -exit" --work $(BUILD)/access_probe --jobs 4

# Spoilt copies that the access probe must fail on: a met1 and met2 wire across one tied input's landing,
# and revision tie cell 0 driving from both outputs, then from neither
# No real layout has yet left a tied input without access, so the wire shows that the input sessions can fail
BLOCKED_GROUP = spare_g05
BLOCKED_INPUT = $(BLOCKED_GROUP)_inv_1/A
PROBE_KIT = --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --cell-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
            $(foreach lef,$(SRAM_LEFS),--sram-lef $(lef)) --router "$(PNR_EXE) -no_init -no_splash -threads 2 -exit"
define access_probe_bad
	python3 scripts/spare_landing_wire.py $(1) $(2)/wire.def --pin $(BLOCKED_INPUT) $(PROBE_KIT)
	python3 scripts/spare_access_probe.py $(2)/wire.def --only $(BLOCKED_GROUP) --expect-missing $(BLOCKED_INPUT) \
	  $(PROBE_KIT) --work $(2)/wire --jobs 2
	python3 scripts/revision_tie_copy.py $(1) $(2)/tie_both.def --bit 0 --outputs both
	python3 scripts/spare_access_probe.py $(2)/tie_both.def --only revision_minor_0 \
	  --expect-error "revision_minor_0:drives \S+ from HI and \S+ from LO" $(PROBE_KIT) --work $(2)/tie_both --jobs 1
	python3 scripts/revision_tie_copy.py $(1) $(2)/tie_neither.def --bit 0 --outputs neither
	python3 scripts/spare_access_probe.py $(2)/tie_neither.def --only revision_minor_0 \
	  --expect-error "revision_minor_0:drives nothing from HI or LO" $(PROBE_KIT) --work $(2)/tie_neither --jobs 1
endef

.PHONY: access-probe-bad pin-cut-vias
access-probe-bad: $(STAMPS)/final.done
	$(call access_probe_bad,$(FINAL)/$(DESIGN).def,$(BUILD)/access_probe_bad)

# Router contacts on or beside a cell contact that the cell LEF leaves out, which sign-off reads as one
# long mcon (ct.1_b) or as mcon spacing
define pin_cut_vias
	@mkdir -p $(2)
	klayout -b -r scripts/cell_contacts.py -rd gds=$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	  -rd out=$(2)/cell_contacts.tsv
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  SRAM_LEFS="$(SRAM_LEFS)" DEF_IN=$(1) CELL_CONTACTS=$(2)/cell_contacts.tsv \
	  $(PNR_EXE) -no_init -no_splash -threads 1 -exit scripts/pin_cut_vias.tcl > $(2)/pin_cut_vias.log 2>&1; \
	  status=$$?; grep "^pin_cut_vias: [0-9]\|^Error" $(2)/pin_cut_vias.log || tail -5 $(2)/pin_cut_vias.log; \
	  exit $$status
endef

pin-cut-vias: $(STAMPS)/final.done
	$(call pin_cut_vias,$(FINAL)/$(DESIGN).def,$(BUILD)/pin_cut_vias)

# Picture of the spare groups on the routed layout
spares-image: $(STAMPS)/final.done
	$(PYTHON_EXE) flow/spares_image.py $(FINAL)/$(DESIGN).def $(FINAL)/spares.png \
	  "debayer_engine spare groups by kind and clock, drawn by flow/spares_image.py" \
	  --groups $(BUILD)/reports/sky130hd/$(DESIGN)/base/spares.tsv \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach lef,$(SRAM_LEFS),--lef $(lef))

# Picture of the routed layout
layout-image: $(STAMPS)/final.done
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL)/$(DESIGN).def PNG=$(FINAL)/$(DESIGN).png \
	  openroad -no_init -no_splash -exit flow/image.tcl

# Layout picture of the placed design
image: $(STAMPS)/export.done
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) PNG=$(BUILD)/placed.png \
	  openroad -no_init -no_splash -exit flow/image.tcl

# Global routes of the placed design, for its congestion
congestion: $(STAMPS)/3_5_place_dp.done
	ODB=$(RESULTS)/3_5_place_dp.odb REPORT=$(BUILD)/congestion.rpt OUTLINE=$(BUILD)/congestion.outline \
	  $(CONGESTION_ENV) $(PNR_CMD) flow/congestion.tcl > $(BUILD)/congestion.log 2>&1
	@grep -i "overflow\|crowded\|congestion:" $(BUILD)/congestion.log | tail -4
	python3 flow/congestion_map.py $(BUILD)/congestion.rpt $(BUILD)/congestion.png \
	  $(wordlist 3,4,$(shell grep "^export DIE_AREA" flow/config.mk | cut -d= -f2)) $(BUILD)/congestion.outline
	python3 flow/congestion_study.py $(BUILD)/congestion.rpt $(BUILD)/congestion.outline

# Outline study: the arrangement that flow/study/$(STUDY).mk sets, and with SEED another placement
# draw, through the clock tree, then a global route of the tree's database and its congestion by
# channel
study_setting = $(or $(shell printf 'setting:\n\t@echo $$(%s)\n' $(1) | MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(STUDY_CONFIG) -f - setting),$(2))
STUDY_WORK = build/study/$(STUDY)$(if $(SEED),_seed$(SEED))
STUDY_BUILD = $(ROOT)/$(STUDY_WORK)
STUDY_CONFIG = flow/study/$(STUDY).mk
study:
	@test -n "$(STUDY)" -a -f "$(STUDY_CONFIG)" || { echo "study: STUDY names no file in flow/study"; exit 1; }
	@$(MAKE) --no-print-directory cts BUILD=$(STUDY_BUILD) FLOW_CONFIG=$(STUDY_CONFIG) \
	  TEST_INPUT_CYCLES=$(call study_setting,TEST_INPUT_CYCLES,1) \
	  $(if $(SEED),GLOBAL_PLACEMENT_ARGS="-random_seed $(SEED)")
	ODB=$(STUDY_BUILD)/results/sky130hd/$(DESIGN)/base/4_1_cts.odb REPORT=$(STUDY_BUILD)/congestion.rpt \
	  OUTLINE=$(STUDY_BUILD)/congestion.outline LONG_NET_UM=$(call study_setting,LONG_NET_UM,0) \
	  $(CONGESTION_ENV) $(PNR_CMD) flow/congestion.tcl > $(STUDY_BUILD)/congestion.log 2>&1
	@grep -A9 "Final congestion report" $(STUDY_BUILD)/congestion.log
	@grep "GRT-9012\|GRT-0018\|pre_global_route:" $(STUDY_BUILD)/congestion.log
	python3 flow/congestion_map.py $(STUDY_BUILD)/congestion.rpt $(STUDY_BUILD)/congestion.png \
	  $(wordlist 3,4,$(call study_setting,DIE_AREA)) $(STUDY_BUILD)/congestion.outline
	python3 flow/congestion_study.py $(STUDY_BUILD)/congestion.rpt $(STUDY_BUILD)/congestion.outline

# Placement of a study by unit
study-units:
	ODB=$(STUDY_WORK)/results/sky130hd/$(DESIGN)/base/3_5_place_dp.odb CELLS=$(STUDY_BUILD)/unit_cells.tsv \
	  NETS=$(STUDY_BUILD)/unit_nets.tsv $(PNR_CMD) flow/unit_map.tcl > $(STUDY_BUILD)/unit_map.log 2>&1 \
	  || { tail -20 $(STUDY_BUILD)/unit_map.log; exit 1; }
	$(UNIT_PYTHON) flow/unit_image.py $(STUDY_BUILD)/unit_cells.tsv $(STUDY_BUILD)/placement_units.png \
	  "debayer_engine placement by unit, make study STUDY=$(STUDY), drawn by flow/unit_image.py"

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

FORCE:

# Project checks
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8
CI_STEPS = model-check bench-check hand-mutants clip-proofs flag-proofs handshake-proofs status-reset-skew check-kit check-kit-bad ci-flow \
           ci-equivalence ci-early check-floorplan check-constraints check-constraints-bad check-scan check-xprop check-xprop-synth \
           check-xprop-bad-rtl
SIGNOFF_STEPS = check-kit check-kit-bad signoff-run hold-margin clock-report port-paths access-probe access-probe-bad pin-cut-vias check-floorplan-final check-scan-final \
                check-constraints check-constraints-bad check-constraints-final check-xprop-final equivalence-final equivalence-bad-copy clip-proofs flag-proofs handshake-proofs mutant-proofs \
                views port-table

.PHONY: equivalence-bad-copy cases model-check bench-check hand-mutants check-scan check-scan-final check-xprop check-xprop-final check-floorplan-final \
        equivalence-final netlist-bench clip-proofs flag-proofs handshake-proofs status-reset-skew status-reset-skew-1.1 mutant-proofs signoff-run hold-margin signoff port-table

# Test cases from the reference model
cases:
	python3 model/make_cases.py
	python3 model/make_bench_cases.py
	python3 model/make_white_cases.py
	python3 model/make_pause_cases.py

model-check:
	python3 model/test_model.py

# Sign-off's checks that need only the sources
bench-check: $(KIT_STAMPS)/kit_update.done
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_ci

check-scan: $(STAMPS)/export.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/scan_shift.py $(PLACED_NETLIST) --work build/checks/scan_shift

check-scan-final: $(STAMPS)/final.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/scan_shift.py $(FINAL)/$(DESIGN).v --work build/checks/scan_shift_final

# XPROP_NETLIST adds a netlist run, such as the synthesized netlist before a routed one exists
check-xprop:
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop_reset.py $(if $(XPROP_NETLIST),--netlist $(XPROP_NETLIST)) --work build/checks/xprop_reset

check-xprop-final: $(STAMPS)/final.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop_reset.py --netlist $(FINAL)/$(DESIGN).v --work build/checks/xprop_reset_final

check-xprop-synth: $(STAMPS)/synth.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/xprop_reset.py --netlist $(BUILD)/synth/$(DESIGN).v --work build/checks/xprop_reset_synth

# Seen failing on the RTL: a register file whose active clip_pause has no reset, and an engine whose pipeline
# clock stops in the pixel reset, so the flags are never cleared. The target passes only when the check fails
# on each copy at the bit that the copy spoils.
XPROP_BAD = build/checks/xprop_reset_bad_rtl
xprop_bad_copy = \
	echo "check-xprop-bad-rtl: $(3)"; \
	if SIM_CMD="$(SIM_CMD)" python3 scripts/xprop_reset.py --replace rtl/$(2)=$(XPROP_BAD)/$(1)/$(2) \
	     --work $(XPROP_BAD)/$(1) > $(XPROP_BAD)/$(1).log 2>&1; then \
	  echo "check-xprop-bad-rtl: FAIL, the check passed on that copy"; exit 1; fi; \
	grep "^xprop_reset: rtl: FAIL," $(XPROP_BAD)/$(1).log | cut -c1-400; \
	grep -q "^xprop_reset: rtl: FAIL, .*$(4)" $(XPROP_BAD)/$(1).log || \
	  { echo "check-xprop-bad-rtl: FAIL, the check failed on that copy for another reason"; exit 1; }

.PHONY: check-xprop-synth check-xprop-bad-rtl
check-xprop-bad-rtl:
	@rm -rf $(XPROP_BAD) && mkdir -p $(XPROP_BAD)/pause $(XPROP_BAD)/clock
	@sed -e '/^      clip_pause <= CLIP_PAUSE_RESET;$$/d' -e '/^      clip_pause <= hold_clip_pause;$$/d' \
	  -e 's|^  // Request a status copy whenever the last one has been answered$$|  always_ff @(posedge active_clk) if (take) clip_pause <= hold_clip_pause;\n\n&|' \
	  rtl/register_file.sv > $(XPROP_BAD)/pause/register_file.sv
	@test "$$(diff rtl/register_file.sv $(XPROP_BAD)/pause/register_file.sv | grep -c '^[<>]')" = 4 || \
	  { echo "check-xprop-bad-rtl: FAIL, no active clip_pause register to change"; exit 1; }
	@sed 's/^  assign pipe_clock_enable = pipeline_busy | pipe_reset_clock;$$/  assign pipe_clock_enable = pipeline_busy;/' \
	  rtl/debayer_engine.sv > $(XPROP_BAD)/clock/debayer_engine.sv
	@! cmp -s rtl/debayer_engine.sv $(XPROP_BAD)/clock/debayer_engine.sv || \
	  { echo "check-xprop-bad-rtl: FAIL, no pipeline clock enable to change"; exit 1; }
	@$(call xprop_bad_copy,pause,register_file.sv,active clip_pause without its pixel reset,active clip_pause unknown in [1-9])
	@$(call xprop_bad_copy,clock,debayer_engine.sv,pipeline clock stopped in the pixel reset,flags unknown in [1-9])
	@echo "check-xprop-bad-rtl: pass, the check failed on the active clip_pause without its reset and on the flags that the stopped clock leaves unknown"

# The routed layout's floorplan check also measures the routing room over the register file and its read
# data spare groups, and checks the revision tie cells
check-floorplan-final: $(STAMPS)/final.done
	DEF=$(FINAL)/$(DESIGN).def FINAL_DEF=$(FINAL)/$(DESIGN).def CONFIG=$(ROOT)/flow/config.mk \
	  SPARE_REPORT=$(BUILD)/reports/sky130hd/$(DESIGN)/base/spares.tsv $(PNR_CMD) scripts/check_floorplan.tcl

# The routed netlist holds the clock trunk's copies of each clock gate (flow/clock_trunk.tcl names them
# GATE_tap_N), whose latches can power up apart from the original's. The proof starts from both resets
# held for four clocks, and proves the copies against a netlist with them merged into their originals.
GATE_COPY_SUFFIX = _tap_
equivalence-final: $(STAMPS)/final.done
	EQCHECK_RESET=4 EQCHECK_GATE_COPIES=$(GATE_COPY_SUFFIX) DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" NETLIST=$(FINAL)/$(DESIGN).v STAGES=$(BUILD)/synth/stages \
	  WORK=$(BUILD)/equivalence_final NUM_CORES=$(NUM_CORES) $(EQCHECK_CMD)

# Equivalence must not pass a wrong gate copy: a copy of the routed netlist whose active gate copy
# takes the CONTROL gate's enable, which the merge of the copies into their originals hides. The
# register-by-register step then ends without an answer and names the copy as the suspect.
BAD_COPY_NETLIST = $(BUILD)/equivalence_bad_copy/$(DESIGN).v
equivalence-bad-copy: $(STAMPS)/final.done
	@mkdir -p $(dir $(BAD_COPY_NETLIST))
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  enable = re.search(r'u_control_gate\.u_cell +\(\.GATE\(([^)]+)\)', text); \
	  sys.exit('equivalence-bad-copy: no CONTROL gate enable') if not enable else None; \
	  text, count = re.subn(r'(u_active_gate\.u_cell_tap_1 +\(\.GATE\()[^)]+\)', lambda m: m.group(1) + enable.group(1) + ')', text); \
	  sys.exit('equivalence-bad-copy: no GATE pin of u_active_gate.u_cell_tap_1') if count != 1 else None; \
	  open(sys.argv[2], 'w').write(text)" $(FINAL)/$(DESIGN).v $(BAD_COPY_NETLIST)
	@EQCHECK_RESET=4 EQCHECK_GATE_COPIES=$(GATE_COPY_SUFFIX) DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" \
	  NETLIST=$(BAD_COPY_NETLIST) STAGES=$(BUILD)/synth/stages WORK=$(BUILD)/equivalence_bad_copy/work \
	  NUM_CORES=$(NUM_CORES) $(EQCHECK_CMD); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equivalence-bad-copy: pass, the wrong gate copy is found (exit 1)"; \
	  elif [ $$status -eq 2 ] && grep -qx "u_register_file.u_active_gate.u_cell_tap_1" \
	      $(BUILD)/equivalence_bad_copy/work/suspects.txt; then \
	    echo "equivalence-bad-copy: pass, no answer (exit 2) with the wrong gate copy named as the suspect"; \
	  else echo "equivalence-bad-copy: FAIL, exit $$status on the netlist with a wrong gate copy"; exit 1; fi

netlist-bench: $(STAMPS)/final.done
	SIM_CMD="$(SIM_CMD)" python3 scripts/netlist_bench.py $(FINAL)/$(DESIGN).v --work build/checks/netlist_bench

# Hand mutants of the clip modes, REVISION, the flags in a pixel reset and the commit handshake, each through every bench run; fails
# on a survivor, and on a kill of a mutant that is expected to survive
HAND_MUTANT_JOBS ?= 12
hand-mutants:
	SIM_CMD="$(SIM_CMD)" python3 tb/hand_mutants.py --design-first --jobs $(HAND_MUTANT_JOBS) --work build/checks/hand_mutants

# Proofs that three surviving mutants change nothing at the ports, with their bad inputs
mutant-proofs:
	python3 formal/mutant_proofs.py --work build/checks/mutant_proofs

# STATUS and CLIP_COUNT copies at a pixel reset whose nets reach the units apart (review case C2), on
# this RTL, and on release 1.1's, where the check must see mixed copies
status-reset-skew:
	SIM_CMD="$(SIM_CMD)" python3 formal/status_reset_skew.py --work build/checks/status_reset_skew

status-reset-skew-1.1:
	rm -rf build/checks/rtl_1.1 && mkdir -p build/checks/rtl_1.1/rtl
	for file in $$(git ls-tree --name-only 3df9575 rtl/); do git show 3df9575:$$file > build/checks/rtl_1.1/$$file; done
	git show 3df9575:eco/clip/rtl.patch | patch -p1 -s -d build/checks/rtl_1.1
	SIM_CMD="$(SIM_CMD)" python3 formal/status_reset_skew.py --rtl build/checks/rtl_1.1/rtl --expect mixed \
	  --work build/checks/status_reset_skew_1.1

# Saturation proof of the clipped-pixel counter, and its failure on a counter that wraps
clip-proofs:
	python3 formal/clip_proofs.py --rtl rtl --work build/checks/clip_proofs

# Proof that the output flags, which have no reset, load zero on every clock of a pixel reset, and its
# failure on a pipeline whose reset leaves a flag term high
flag-proofs:
	python3 formal/flag_proofs.py --rtl rtl --work build/checks/flag_proofs

# Proofs of the commit handshake through a pixel reset, with synchronizers that may take a change a clock
# late, and their failure on four register files that lose or mix a set
handshake-proofs:
	python3 formal/handshake_proofs.py --rtl rtl --work build/checks/handshake_proofs

# The whole sign-off of the routed layout, with its supply feed points written from that layout
# A layout draw records its own figures with SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=
signoff-run: $(STAMPS)/final.done
	python3 scripts/power_sources.py $(FINAL)/$(DESIGN).def signoff/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Hold slack of the sign-off run against the specification's margin of 0.05 ns, in every mode and corner
hold-margin:
	python3 scripts/hold_margin.py build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/report.json --limit 0.05

# Each step runs even when an earlier one fails, and the summary counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock-to-output of every out_* port at three corners: releases 1.0, 1.1 and 4.0 from the table of record
# r36, this revision from its views; fails on a port later than 1.0 + 0.1 ns at ss or than 1.1 at tt and ff,
# or unless the latest port at ss leaves before release 1.0's latest
port-table:
	python3 scripts/port_table.py --recorded runs/r36_port_table.txt --show-recorded 4.0 \
	  --new build/views/release --new-label 5.0 --table build/views/port_table.rst

# Hand-off views and placement pictures
include flow/views.mk
include flow/unit_image.mk
