# HAND-OFF VIEWS
# make handoff writes, from each level's final database, the views that chip integration reads, into
# build/handoff/LEVEL/ (LEVEL is chofu_dep or dep_partition):
#   LEVEL.gds                  the final GDS with Activ and metal fill (the top's holds the partitions and SRAMs)
#   LEVEL.lef                  the abstract: pins, supply pins and obstructions
#   LEVEL_{fast,typ,slow}.lib  Liberty timing views, each written in an OpenROAD session of its own
#   LEVEL.v, LEVEL_pg.v        the final netlist, without and with supply pins
#   LEVEL_{slow,typ,fast}.spef the parasitics of the final layout that sign-off extracted and timed, at its corners
#   LEVEL_{func,shift,bist}.sdc each mode's constraints, written out whole by OpenSTA on the final layout
#   MANIFEST                   size and SHA-256 of each file (scripts/handoff_manifest.py, which fails on a missing
#                              or empty view, a Liberty arc related to its own pin and a signal pin without an arc)
# The views, abstract and netlists come from flow/common/handoff.tcl through the flow's 'run' target, as the
# partition's views for the top come from flow/chofu_dep/partition_views.mk. The SPEF files are sign-off's own
# extraction, so the sign-off runs (build/signoff/LEVEL) of the same databases must have run. The top is the
# variant that make signoff signs off (chofu_dep-spare-variant), on the partition's final views.
HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_CORNERS := fast typ slow
HANDOFF_MODES := func shift bist
HANDOFF_PARTITION_VARIANT ?= base
HANDOFF_PARTITION_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/dep_partition/$(HANDOFF_PARTITION_VARIANT)
handoff_signoff.dep_partition = $(or $(PARTITION_SIGNOFF),build/signoff/dep_partition)
handoff_signoff.chofu_dep = $(or $(TOP_SIGNOFF),build/signoff/chofu_dep)

# The variant of each level, printed by a recipe line.
handoff_variant.dep_partition = echo $(HANDOFF_PARTITION_VARIANT)
handoff_variant.chofu_dep = $(MAKE) -s --no-print-directory chofu_dep-spare-variant FLOW_VARIANT=spare ECO_BASE=base

# The top reads the partition's final views, and its typical view too, which the flow's own typical list leaves
# out since only synthesis reads that list.
handoff_args.dep_partition =
handoff_args.chofu_dep = PARTITION_RESULTS=$(HANDOFF_PARTITION_RESULTS) \
	ADDITIONAL_TYP_LIBS="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib $(HANDOFF_PARTITION_RESULTS)/dep_partition_typ.lib"

handoff_run = $(call orfs,$(1)) $(handoff_args.$(1)) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	VIEWS_SDC=$(CURDIR)/constraints/$(1)/views.sdc run RUN_SCRIPT=$(CURDIR)/flow/common/handoff.tcl

.PHONY: handoff
handoff: dep_partition-handoff chofu_dep-handoff

define level_handoff
.PHONY: $(1)-handoff
$(1)-handoff:
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	set -e; variant=$$$$($$(handoff_variant.$(1))); \
	results=$(FLOW_WORK)/results/ihp-sg13g2/$(1)/$$$$variant; \
	echo "hand-off of $(1), variant $$$$variant"; \
	for corner in $(HANDOFF_CORNERS); do \
	  $$(call handoff_run,$(1)) FLOW_VARIANT=$$$$variant CORNERS=$$$$corner HANDOFF_STEP=views \
	    RUN_LOG_NAME_STEM=handoff_views_$$$$corner; \
	  sed -i "1s/^library ($(1))/library ($(1)_$$$$corner)/" $(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.lib; \
	done; \
	$$(call handoff_run,$(1)) FLOW_VARIANT=$$$$variant CORNERS=slow HANDOFF_STEP=abstract \
	  RUN_LOG_NAME_STEM=handoff_abstract; \
	for mode in $(HANDOFF_MODES); do \
	  $$(call handoff_run,$(1)) FLOW_VARIANT=$$$$variant CORNERS="slow fast" HANDOFF_STEP=sdc HANDOFF_MODE=$$$$mode \
	    RUN_LOG_NAME_STEM=handoff_sdc_$$$$mode; \
	done; \
	cp $$$$results/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds; \
	for corner in slow typ fast; do \
	  cp $$(handoff_signoff.$(1))/parasitics/$$$${corner}_*.spef $(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.spef; \
	done
	$(PYTHON) scripts/handoff_manifest.py --level $(1) $(HANDOFF_DIR)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_handoff,$(level))))

# AXI4-LITE PATHS OF THE TOP'S VIEWS
# Each corner's Liberty view of the top in a small chip netlist with the chip lines of the integration notes
# (scripts/axil_views.tcl), and flat timing of the same databases with the flow's final extraction, which the views
# are written from, print the same AXI4-Lite slacks into build/handoff_axil.
HANDOFF_AXIL_DIR := $(CURDIR)/build/handoff_axil

.PHONY: handoff-axil
handoff-axil:
	rm -rf $(HANDOFF_AXIL_DIR)
	mkdir -p $(HANDOFF_AXIL_DIR)
	set -e; variant=$$($(handoff_variant.chofu_dep)); \
	top=$(FLOW_WORK)/results/ihp-sg13g2/chofu_dep/$$variant; \
	for corner in slow fast; do \
	  cd $(HANDOFF_AXIL_DIR); \
	  AXIL_VIEW=$(HANDOFF_DIR)/chofu_dep/chofu_dep_$$corner.lib AXIL_NETLIST=$(HANDOFF_DIR)/chofu_dep/chofu_dep.v \
	    AXIL_CORNER=$$corner sta -no_init -exit $(CURDIR)/scripts/axil_views.tcl > view_$$corner.log 2>&1 \
	    || { grep FAIL view_$$corner.log; exit 1; }; \
	  cd $(CURDIR); \
	  SIGNOFF_SCRIPTS_WORK=$(HANDOFF_AXIL_DIR) FLAT_MODE=func FLAT_CORNER=$$corner FLAT_TOP=$$top/6_final.odb \
	    FLAT_PARTITION=$(HANDOFF_PARTITION_RESULTS)/6_final.odb FLAT_TOP_SPEF=$$top/6_final.spef \
	    FLAT_PARTITION_SPEF=$(HANDOFF_PARTITION_RESULTS)/6_final.spef FLAT_REPORT_TCL=$(CURDIR)/scripts/axil_paths.tcl \
	    sta -no_init -exit scripts/signoff/flat_sta.tcl > $(HANDOFF_AXIL_DIR)/flat_$$corner.log 2>&1 \
	    || { grep FAIL $(HANDOFF_AXIL_DIR)/flat_$$corner.log; exit 1; }; \
	  for source in view flat; do grep -c '^AXIL  .* slack' $(HANDOFF_AXIL_DIR)/$${source}_$$corner.log | grep -qx 12 \
	    || { echo "FAIL  $$source $$corner: not 12 AXI4-Lite slacks"; exit 1; }; done; \
	  echo "$$corner corner: view, then flat"; \
	  grep '^AXIL  ' $(HANDOFF_AXIL_DIR)/view_$$corner.log > $(HANDOFF_AXIL_DIR)/view_$$corner.txt; \
	  grep '^AXIL  ' $(HANDOFF_AXIL_DIR)/flat_$$corner.log > $(HANDOFF_AXIL_DIR)/flat_$$corner.txt; \
	  paste -d '|' $(HANDOFF_AXIL_DIR)/view_$$corner.txt $(HANDOFF_AXIL_DIR)/flat_$$corner.txt; \
	done
