# Kit update and the wire capacitance what-if

KIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_UPDATE = $(KIT_ROOT)/build/kit_update
KIT_WHATIF = $(KIT_ROOT)/build/kit_whatif
KIT_WORK = $(KIT_ROOT)/build/kit_work
KIT_STAMPS = $(KIT_WORK)/stamps
KIT_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
KIT_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_CONTACTS = $(KIT_WORK)/cell_contacts.tsv
KIT_INPUTS = $(KIT_ROOT)/kit/update_kit.tcl $(KIT_ROOT)/kit/banned_cells.txt $(KIT_ROOT)/scripts/cell_contacts.py \
             $(foreach corner,$(KIT_CORNERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
             $(foreach rules,max nom min,$(KIT_RULES_DIR)/rules.openrcx.sky130A.$(rules).calibre)

# Content of the script and of every kit input, the platform's files included
KIT_HASH = { echo "$(KIT_INPUTS)"; find -L $(KIT_PLATFORM) -type f | sort; \
             cat $(KIT_INPUTS) $$(find -L $(KIT_PLATFORM) -type f | sort); } | sha256sum

.PHONY: kit-update check-kit check-kit-bad kit-whatif

# Updated kit: banned cells out, wire capacitance raised
$(KIT_STAMPS)/kit_update.sha: FORCE
	@mkdir -p $(@D)
	@$(KIT_HASH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "kit-update: inputs changed"; fi

# The cell LEF leaves out some contacts of the cell layouts, which the copy adds from the cell GDS
$(KIT_STAMPS)/kit_update.done: $(KIT_STAMPS)/kit_update.sha $(if $(wildcard $(KIT_UPDATE)/platform/config.mk),,FORCE)
	klayout -b -r $(KIT_ROOT)/scripts/cell_contacts.py -rd gds=$(KIT_PLATFORM)/gds/sky130_fd_sc_hd.gds -rd out=$(KIT_CONTACTS)
	tclsh $(KIT_ROOT)/kit/update_kit.tcl -out $(KIT_UPDATE) -contacts $(KIT_CONTACTS)
	@touch $@

kit-update: $(KIT_STAMPS)/kit_update.done

check-kit: $(KIT_STAMPS)/kit_update.done
	tclsh $(KIT_ROOT)/kit/check_kit.tcl -copy $(KIT_UPDATE) -contacts $(KIT_CONTACTS)

# A spoilt copy that the check must fail on: the set flops' SET_B contact taken out of the cell LEF again
KIT_BAD = $(KIT_WORK)/bad_contact
check-kit-bad: $(KIT_STAMPS)/kit_update.done
	rm -rf $(KIT_BAD) && cp -r $(KIT_UPDATE) $(KIT_BAD)
	sed -i '/^ *RECT 6.640000 1.445000 6.810000 1.615000 ;$$/d' $(KIT_BAD)/lef/sky130_fd_sc_hd_merged.lef \
	  $(KIT_BAD)/platform/lef/sky130_fd_sc_hd_merged.lef
	@tclsh $(KIT_ROOT)/kit/check_kit.tcl -copy $(KIT_BAD) -contacts $(KIT_CONTACTS) > $(KIT_BAD).log; status=$$?; \
	  grep "FAIL" $(KIT_BAD).log | tail -3; \
	  if [ $$status -ne 0 ] && grep -q "sdfstp_1 leaves out its layout's contact at 6640 1445 6810 1615" $(KIT_BAD).log; then \
	    echo "check-kit-bad: pass, the copy without the SET_B contact fails"; \
	  else echo "check-kit-bad: FAIL, exit $$status on the copy without the SET_B contact"; exit 1; fi

# Present kit with the raised wire capacitance alone, for the what-if
$(KIT_STAMPS)/kit_whatif.sha: FORCE
	@mkdir -p $(@D)
	@$(KIT_HASH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "kit-whatif: inputs changed"; fi

$(KIT_STAMPS)/kit_whatif.done: $(KIT_STAMPS)/kit_whatif.sha $(if $(wildcard $(KIT_WHATIF)/platform/config.mk),,FORCE)
	tclsh $(KIT_ROOT)/kit/update_kit.tcl -out $(KIT_WHATIF) -capacitance_only 1
	tclsh $(KIT_ROOT)/kit/check_kit.tcl -copy $(KIT_WHATIF) -capacitance_only 1
	@touch $@

# Routed timing with the kit's extraction rules and with the raised ones, each corner and mode in
# a session of its own. Give WHATIF_ODB, or WHATIF_DEF, for another database.
WHATIF_ODB ?= $(KIT_ROOT)/build/flow/final/debayer_engine.odb
WHATIF_DEF ?=
WHATIF_SRAM_VIEWS ?= $(KIT_ROOT)/build/flow/kit
WHATIF_WORK ?= $(KIT_WORK)/whatif
WHATIF_CORES ?= 3

kit-whatif: NUM_CORES = $(WHATIF_CORES)
kit-whatif: $(KIT_STAMPS)/kit_whatif.done
	@test -n "$(PNR_CMD)" || { echo "kit-whatif: PNR_CMD is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(WHATIF_WORK)
	@rm -f $(WHATIF_WORK)/*.result $(WHATIF_WORK)/*.log $(WHATIF_WORK)/*.spef $(WHATIF_WORK)/whatif_table.txt
	@for label in kit scaled; do \
	  rules=$(KIT_RULES_DIR); [ $$label = kit ] || rules=$(KIT_WHATIF)/rcx; \
	  for corner in $(KIT_CORNERS); do \
	    for mode in func shift; do \
	      log=$(WHATIF_WORK)/$${label}_$${corner}_$$mode.log; \
	      CORNER=$$corner SIGNOFF_MODE=$$mode RULES_LABEL=$$label RULES_DIR=$$rules WORK=$(WHATIF_WORK) \
	        SRAM_VIEWS=$(WHATIF_SRAM_VIEWS) ODB=$(WHATIF_ODB) DEF=$(WHATIF_DEF) PROJECT_DIR=$(KIT_ROOT) \
	        $(PNR_CMD) $(KIT_ROOT)/kit/whatif_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	      echo "kit-whatif: $$label $$corner $$mode" $$(grep "^whatif_timing: \(setup_ws\|hold_ws\|insertion\)" $$log | cut -d' ' -f2-); \
	    done; \
	  done; \
	done
	tclsh $(KIT_ROOT)/kit/whatif_table.tcl $(WHATIF_WORK)

FORCE:
