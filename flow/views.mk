# Hand-off views

# Corners, modes and the interpreter with KLayout's module
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
PYTHON_EXE ?= python3

# Routed database, built with the updated kit. Its views carry the kit's update script, so that the
# top can build the same kit copy.
RELEASE_DB ?= $(ROOT)/build/flow/final
RELEASE_LIB_DIR ?= $(ROOT)/build/kit_update/lib
RELEASE_RCX_DIR ?= $(ROOT)/build/kit_update/rcx
RELEASE_PLATFORM ?= $(ROOT)/build/kit_update/platform
RELEASE_SRAM_VIEWS ?= $(ROOT)/build/flow/kit
RELEASE_EXTRA ?= $(ROOT)/kit/update_kit.tcl
RELEASE_VIEWS ?= $(ROOT)/build/views/release

.PHONY: views

views: views-release

# Views of one database: $(1) target suffix, $(2) variable prefix
define views_of
$(1)_VIEW_ENV = PROJECT_DIR=$(ROOT) VIEWS=$$(abspath $$($(2)_VIEWS)) ODB=$$(abspath $$($(2)_DB))/$(DESIGN).odb \
  LIB_DIR=$$(abspath $$($(2)_LIB_DIR)) RCX_DIR=$$(abspath $$($(2)_RCX_DIR)) SRAM_VIEWS=$$(abspath $$($(2)_SRAM_VIEWS)) \
  PLATFORM_DIR=$$(abspath $$($(2)_PLATFORM)) EXTRA_VIEWS="$$(notdir $$($(2)_EXTRA))"

.PHONY: views-$(1) check-views-$(1)

views-$(1): $$($(2)_DB)/$(DESIGN).odb $$($(2)_DB)/$(DESIGN).gds $$($(2)_EXTRA)
	@test -n "$$(strip $$($(2)_VIEWS))"
	@echo "views-$(1): $$($(2)_DB) into $$($(2)_VIEWS)"
	@rm -rf $$($(2)_VIEWS)
	@mkdir -p $$($(2)_VIEWS)/work
	@# Write each corner's timing view and parasitics in a session of its own. With several corners
	@# loaded, the fast view takes the slow corner's clock-to-output, which hides hold misses at the top.
	@start=$$$$(date +%s); \
	for corner in $(VIEW_CORNERS); do \
	  log=$$($(2)_VIEWS)/work/timing_view_$$$$corner.log; \
	  $$($(1)_VIEW_ENV) CORNER=$$$$corner $(PNR_CMD) $(ROOT)/flow/timing_view.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  grep "^timing_view:" $$$$log; \
	done; \
	echo "views-$(1): timing views in $$$$(( $$$$(date +%s) - start )) s"
	@start=$$$$(date +%s); \
	for mode in $(VIEW_MODES); do \
	  log=$$($(2)_VIEWS)/work/mode_sdc_$$$$mode.log; \
	  $$($(1)_VIEW_ENV) SIGNOFF_MODE=$$$$mode $(PNR_CMD) $(ROOT)/flow/mode_sdc.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	  grep "^mode_sdc:" $$$$log; \
	done; \
	echo "views-$(1): mode constraints in $$$$(( $$$$(date +%s) - start )) s"
	@start=$$$$(date +%s); log=$$($(2)_VIEWS)/work/abstract.log; \
	$$($(1)_VIEW_ENV) $(PNR_CMD) $(ROOT)/flow/abstract.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	grep "^abstract:\|^pin_order:" $$$$log; \
	echo "views-$(1): abstract, netlists and pin order in $$$$(( $$$$(date +%s) - start )) s"
	@# Copy the top cell's pin shapes on li1 to met5 (layers 67 to 72) from datatype 16 to drawing (20).
	@# The router's GDS carries parts of each pin on the pin layer alone, so the top's wires can stop
	@# short of them.
	@start=$$$$(date +%s); \
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell('$(DESIGN)'); \
	  pins = [top.shapes(layout.layer(number, 16)) for number in range(67, 73)]; \
	  [top.shapes(layout.layer(number, 20)).insert(shapes) for number, shapes in zip(range(67, 73), pins)]; \
	  layout.write(sys.argv[2]); print('views-$(1): copied', sum(shapes.size() for shapes in pins), 'pin shapes to drawing')" \
	  $$($(2)_DB)/$(DESIGN).gds $$($(2)_VIEWS)/$(DESIGN).gds > $$($(2)_VIEWS)/work/gds.log 2>&1 || { tail -20 $$($(2)_VIEWS)/work/gds.log; exit 1; }; \
	cat $$($(2)_VIEWS)/work/gds.log; \
	echo "views-$(1): GDS in $$$$(( $$$$(date +%s) - start )) s"
	$$(if $$($(2)_EXTRA),cp $$($(2)_EXTRA) $$($(2)_VIEWS)/)
	@! grep "^\[ERROR" $$($(2)_VIEWS)/work/*.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views-$(1)

check-views-$(1):
	@start=$$$$(date +%s); \
	$$($(1)_VIEW_ENV) $(PNR_CMD) $(ROOT)/flow/check_views.tcl > $$($(2)_VIEWS)/work/check_views.log 2>&1; \
	status=$$$$?; \
	grep "^check_views:" $$($(2)_VIEWS)/work/check_views.log || tail -20 $$($(2)_VIEWS)/work/check_views.log; \
	echo "check-views-$(1): $$($(2)_VIEWS) in $$$$(( $$$$(date +%s) - start )) s"; \
	exit $$$$status
endef

$(eval $(call views_of,release,RELEASE))
