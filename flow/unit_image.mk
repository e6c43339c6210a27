# Placement by unit, worst paths and wire study

NUM_CORES ?= 2
ifndef PNR_CMD
include tools/tools.mk
endif

UNIT_DEF ?= build/flow/final/debayer_engine.def
UNIT_ODB ?= $(UNIT_DEF:.def=.odb)
UNIT_SPEF ?= build/signoff/debayer_engine/parasitics/ss_100C_1v60.spef
UNIT_SIGNOFF_REPORT ?= build/signoff/debayer_engine/report.json
UNIT_LABEL ?= r07
UNIT_WORK ?= build/placement_study
UNIT_PNG ?= doc/images/placement_units.png
UNIT_CORNER ?= ss_100C_1v60
UNIT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
UNIT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
            $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
            $(foreach sram,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8, \
              $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(sram).lef)

.PHONY: unit-image unit-wires worst-paths

# Cell and net tables by unit
$(UNIT_WORK)/unit_cells.tsv $(UNIT_WORK)/unit_nets.tsv &: $(UNIT_DEF) flow/unit_map.tcl
	@mkdir -p $(UNIT_WORK)
	LEFS="$(UNIT_LEFS)" DEF=$(UNIT_DEF) CELLS=$(UNIT_WORK)/unit_cells.tsv NETS=$(UNIT_WORK)/unit_nets.tsv \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/unit_map.tcl > $(UNIT_WORK)/unit_map.log 2>&1 \
	  || { tail -20 $(UNIT_WORK)/unit_map.log; exit 1; }
	@grep "^unit_map:" $(UNIT_WORK)/unit_map.log

# Placement picture, generated: rerun on the final database before it is committed
unit-image: $(UNIT_WORK)/unit_cells.tsv flow/unit_image.py
	$(UNIT_PYTHON) flow/unit_image.py $(UNIT_WORK)/unit_cells.tsv $(UNIT_PNG) \
	  "debayer_engine placement by unit, routed database $(UNIT_LABEL), drawn by flow/unit_image.mk"

# Wire length by unit, SRAM and net span
unit-wires: $(UNIT_WORK)/unit_cells.tsv $(UNIT_WORK)/unit_nets.tsv flow/unit_wires.tcl
	tclsh flow/unit_wires.tcl $(UNIT_WORK)/unit_cells.tsv $(UNIT_WORK)/unit_nets.tsv > $(UNIT_WORK)/unit_wires.log 2>&1 \
	  || { tail -20 $(UNIT_WORK)/unit_wires.log; exit 1; }
	@cat $(UNIT_WORK)/unit_wires.log

# Worst setup paths at one corner, once with the routed wires and once without any. Sign-off's SPEF
# is taken only where its report lists the hash of this layout's DEF, else the wires are extracted.
worst-paths: $(UNIT_ODB) flow/worst_paths.tcl
	@mkdir -p $(UNIT_WORK)
	@spef=$$(python3 -c 'import hashlib, json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	  digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); print(sys.argv[3] if digest in inputs.values() else "")' \
	  $(UNIT_SIGNOFF_REPORT) $(UNIT_DEF) $(UNIT_SPEF) 2> /dev/null); \
	test -n "$$spef" || echo "worst_paths: no sign-off SPEF for $(UNIT_DEF), extracting"; \
	for wires in routed none; do \
	  CORNER=$(UNIT_CORNER) WIRES=$$wires ODB=$(UNIT_ODB) SPEF=$$spef WORK=$(abspath $(UNIT_WORK)) \
	    PROJECT_DIR=$(abspath .) $(PNR_CMD) flow/worst_paths.tcl > $(UNIT_WORK)/worst_paths_$$wires.log 2>&1 \
	    || { tail -20 $(UNIT_WORK)/worst_paths_$$wires.log; exit 1; }; \
	  grep "^worst_paths:" $(UNIT_WORK)/worst_paths_$$wires.log; \
	done
