FLOW_HOME ?= /opt/orfs/flow
# The IHP SG13G2 kit, where PDK_ROOT is not set.
export PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
PYTHON ?= python3

# Yosys runs ABC on several modules at once; hold it to the same thread count.
export YOSYS_MAX_THREADS := $(NUM_CORES)
export TMPDIR := /tmp

LEVELS := dep_partition chofu_dep
STAGES := synth floorplan place cts route final

# ORFS for one level: $(call orfs,LEVEL) TARGET
orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
results = $(FLOW_WORK)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)
logs = $(FLOW_WORK)/logs/ihp-sg13g2/$(1)/$(FLOW_VARIANT)

orfs_target.synth := synth
orfs_target.floorplan := floorplan
orfs_target.place := place
orfs_target.cts := cts
orfs_target.route := route
orfs_target.final := finish

# SRAM VIEWS
# The kit's SRAM Liberty limits A_DOUT to 6.4e-14 pF, which stops repair (RSZ-0169). The flow reads
# copies without that limit.
SRAM_VIEWS := $(FLOW_WORK)/views
SRAM_LIBS := $(patsubst $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%,$(SRAM_VIEWS)/%,\
	$(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_*_c2_bm_bist_*.lib))

$(SRAM_VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed '/max_capacitance *: *"6.4e-14"/d' $< > $@

# PARTITION FILL
# The top runs its TopMetal2 straps across the partitions, so a partition fills up to TopMetal1 only.
PARTITION_FILL := $(SRAM_VIEWS)/fill_partition.json

$(PARTITION_FILL): $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["TopMetal2"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

# STAGES
define level_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $$(SRAM_LIBS) $$(PARTITION_FILL)
	$$(call orfs,$(1)) $$(orfs_target.$(2))
	$$(if $$(filter final,$(2)),$$(MAKE) --no-print-directory $$(call results,$(1))/6_fill.txt)
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call level_stage,$(level),$(stage)))))

# ACTIVE AND METAL FILL
# The flow's final GDS (6_1_merged.gds, which the flow copies to 6_final.gds) gets Activ and denser metal fill
# by flow/common/fill_gds.py, written as 6_final.gds; 6_fill.txt is its report. None goes into the SRAMs, nor at
# the top into the partitions, whose own GDS is filled when it is made. Once 6_final.gds is newer than the merged
# GDS, the flow no longer copies over it; a new merge makes the fill run again.
# Python with the klayout module: under the klayout binary one worker process died on the top and the run hung.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
fill_keep_out.dep_partition := ^RM_IHPSG13_
fill_keep_out.chofu_dep := ^(RM_IHPSG13_|dep_partition$$)

define level_fill
$$(call results,$(1))/6_fill.txt: $$(call results,$(1))/6_1_merged.gds $(CURDIR)/flow/common/fill_gds.py
	rm -f $$@
	$$(KLAYOUT_PYTHON) $(CURDIR)/flow/common/fill_gds.py --input $$< --output $$(@D)/6_final.gds \
		--keep-out-cells '$$(fill_keep_out.$(1))' --threads $$(NUM_CORES) --report $$@.tmp \
		2>&1 | tee $$(call logs,$(1))/6_fill_gds.log
	mv $$@.tmp $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_fill,$(level))))

# PLACED CHECK
# Synthesis through global placement, then the checks that CI holds the placed design to: every
# mode's constraints, macros, supply connections, and the floorplan and scan targets.
CHECK_MODES ?= flow func shift bist

%-placed-check: $(SRAM_LIBS)
	$(call orfs,$*) 3_3_place_gp
	for mode in $(CHECK_MODES); do \
		CHECK_ODB=$(call results,$*)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/$*/$$mode.sdc \
		$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_checks.tcl \
			RUN_LOG_NAME_STEM=placed_checks_$$mode || exit 1; \
	done
	$(PYTHON) scripts/check_floorplan.py --config flow/$*/config.mk \
		--odb $(call results,$*)/3_3_place_gp.odb

# IR ESTIMATE
# Static drop on the placed design with the timer's default activity.
%-ir-estimate:
	IR_ODB=$(call results,$*)/3_place.odb IR_SDC=$(call results,$*)/3_place.sdc \
		$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate

# LAYOUT PICTURE
IMAGE_STAGE ?= 3_place

%-image:
	IMAGE_ODB=$(call results,$*)/$(IMAGE_STAGE).odb IMAGE_FILE=$(CURDIR)/build/$*_$(IMAGE_STAGE).png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/common/layout_image.tcl

%-clean:
	$(call orfs,$*) clean_all

# ECO ON THE ROUTED DATABASE
# Port buffers, clock buffers, macro pin slew, setup and hold are repaired on the extracted, routed database, in
# passes of CORNERS/REROUTE. The top's generated clocks take latency from the other corner when two are loaded,
# so its first passes load one corner each, and the last, which routes, both, with the hold exceptions of the tree
# stage. The flow's routed database is kept as 5_route_pre_eco.odb, and the last pass writes 5_route.odb, which
# the final stage reads. OpenSTA reads a script as it runs it, and an edit during a run broke one, so the passes
# run a copy.
eco_passes.dep_partition := slow+fast/full
eco_passes.chofu_dep := slow/later fast/later slow+fast/full

define level_eco
.PHONY: $(1)-eco
$(1)-eco: $$(SRAM_LIBS) $$(PARTITION_FILL)
	$$(call orfs,$(1)) route
	$$(MAKE) --no-print-directory $$(call results,$(1))/5_route_eco.done

$$(call results,$(1))/5_route_eco.done: $$(call results,$(1))/5_3_fillcell.odb $(CURDIR)/flow/common/eco.tcl
	cp $$< $$(@D)/5_route_pre_eco.odb
	cp $(CURDIR)/flow/common/eco.tcl $$(@D)/eco.tcl
	input=5_route_pre_eco.odb; count=0; last=$$(words $$(eco_passes.$(1))); \
	for pass in $$(eco_passes.$(1)); do \
	  count=$$$$((count + 1)); output=5_route_eco$$$$count.odb; \
	  [ $$$$count -eq $$$$last ] && output=5_route.odb; \
	  ECO_PASS=eco$$$$count ECO_INPUT=$$$$input ECO_OUTPUT=$$$$output ECO_REROUTE=$$$${pass#*/} \
	    $$(call orfs,$(1)) run CORNERS="$$$$(echo $$$${pass%/*} | tr + ' ')" RUN_SCRIPT=$$(@D)/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco$$$$count || exit 1; \
	  input=$$$$output; \
	done
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_eco,$(level))))

# BLOCK-PIN DIODES
# make LEVEL-block-diodes lists the hardened-block pins of a database (BLOCK_DIODE_ODB, by default the level's final
# one, at the top the variant's) that have no diode of their own (flow/common/block_diodes.tcl), and fails if there
# is one, or if the database holds fewer hardened blocks than the level has (four SRAMs in the partition; four
# partitions and four SRAMs at the top).
block_diode_blocks.dep_partition := 4
block_diode_blocks.chofu_dep := 8
define level_block_diodes
.PHONY: $(1)-block-diodes
$(1)-block-diodes:
	BLOCK_DIODE_ODB=$$(or $$(BLOCK_DIODE_ODB),$$(call results,$(1))/6_final.odb) \
		BLOCK_DIODE_BLOCKS=$$(block_diode_blocks.$(1)) \
		openroad -no_init -exit $(CURDIR)/flow/common/block_diode_check.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_block_diodes,$(level))))

# SPARE-CELL ECO ON THE ROUTED DATABASE
# make chofu_dep-eco-spare FLOW_VARIANT=NEW ECO_BASE=OLD copies variant OLD's results, logs, reports and objects
# with their dates, so that nothing before the route runs again, puts spare buffers in front of weak drivers
# (flow/common/eco_spare.tcl: metal only, no cell moves), and runs the final stage again.
# ECO_SPARE_SWAPS names the pairs of driver and spare, instances of one routed database. With 'auto' they are
# picked on variant OLD by flow/common/eco_spare_pick.tcl: a spare for the driver of each SRAM input whose slew
# in the ECO's last extraction exceeds ECO_SPARE_SLEW, of each register data pin short of hold and of each cell
# output over its capacitance limit, written to OLD's eco_spare_picks.txt. With no pair the
# target stops after the pick and makes no variant; spare-variant prints the variant to sign off.
# The fourth rebuild's top ran with the pair 'place9888 spare_32_6' named by hand; the pick chooses the same on
# that database.
ECO_BASE ?= base
ECO_SPARE_SWAPS ?= auto
ECO_SPARE_SLEW ?= 0.55
# Register data pins under ECO_SPARE_HOLD ns of hold slack whose driver's loads all have ECO_SPARE_SETUP_ROOM ns of
# setup slack, and cell outputs within ECO_SPARE_CAP_MARGIN percent of their capacitance limit, also get a spare
# (see eco_spare_pick.tcl).
ECO_SPARE_HOLD ?= 0.01
# A pin gets one spare in a chain for each ECO_SPARE_HOLD_STEP ns of hold that it lacks (three at most).
ECO_SPARE_HOLD_STEP ?= 0.03
ECO_SPARE_SETUP_ROOM ?= 1.0
ECO_SPARE_CAP_MARGIN ?= 2
spare_picks = $(FLOW_WORK)/results/ihp-sg13g2/$(1)/$(ECO_BASE)/eco_spare_picks.txt

define level_eco_spare
.PHONY: $(1)-eco-spare $(1)-spare-pick
$(1)-spare-pick:
	ECO_SPARE_SLEW=$$(ECO_SPARE_SLEW) ECO_SPARE_HOLD=$$(ECO_SPARE_HOLD) ECO_SPARE_HOLD_STEP=$$(ECO_SPARE_HOLD_STEP) ECO_SPARE_SETUP_ROOM=$$(ECO_SPARE_SETUP_ROOM) \
	  ECO_SPARE_CAP_MARGIN=$$(ECO_SPARE_CAP_MARGIN) ECO_SPARE_PICKS=$$(call spare_picks,$(1)).tmp \
	  $$(call orfs,$(1)) FLOW_VARIANT=$$(ECO_BASE) CORNERS="slow fast" \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/eco_spare_pick.tcl RUN_LOG_NAME_STEM=5_5_spare_pick
	mv $$(call spare_picks,$(1)).tmp $$(call spare_picks,$(1))

$(1)-eco-spare: $$(if $$(filter auto,$$(ECO_SPARE_SWAPS)),$(1)-spare-pick)
	test "$$(ECO_BASE)" != "$$(FLOW_VARIANT)"
	swaps="$$(if $$(filter auto,$$(ECO_SPARE_SWAPS)),$$$$(cat $$(call spare_picks,$(1))),$$(ECO_SPARE_SWAPS))"; \
	if [ -z "$$$$swaps" ]; then echo "Spare-cell ECO: no pair, no variant $$(FLOW_VARIANT)"; exit 0; fi; \
	for kind in results logs reports objects; do \
	  rm -rf $$(FLOW_WORK)/$$$$kind/ihp-sg13g2/$(1)/$$(FLOW_VARIANT); \
	  cp -a $$(FLOW_WORK)/$$$$kind/ihp-sg13g2/$(1)/$$(ECO_BASE) $$(FLOW_WORK)/$$$$kind/ihp-sg13g2/$(1)/$$(FLOW_VARIANT) || exit 1; \
	done; \
	cp -p $$(call results,$(1))/5_route.odb $$(call results,$(1))/5_route_pre_spare.odb && \
	ECO_INPUT=5_route_pre_spare.odb ECO_OUTPUT=5_route.odb ECO_SPARE_SWAPS="$$$$swaps" \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_spare.tcl RUN_LOG_NAME_STEM=5_5_eco_spare && \
	$$(MAKE) --no-print-directory $(1)-final

# The variant that the spare-cell ECO left: FLOW_VARIANT when it made one from ECO_BASE, else ECO_BASE.
.PHONY: $(1)-spare-variant
$(1)-spare-variant:
	@if [ -s $$(call spare_picks,$(1)) ] || [ "$$(ECO_SPARE_SWAPS)" != auto ]; then echo $$(FLOW_VARIANT); \
	else echo $$(ECO_BASE); fi
endef
$(foreach level,$(LEVELS),$(eval $(call level_eco_spare,$(level))))
