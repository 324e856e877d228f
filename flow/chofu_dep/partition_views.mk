# Timing views and abstract of dep_partition for the top, from any stage of the partition's own run:
#   make -f flow/chofu_dep/partition_views.mk PARTITION_STAGE=3_place
# Each corner is written in a session of its own, because with several corners loaded the fast view takes the
# slow corner's clock-to-output. Each view's library is then named after its corner, since a flow that loads
# two corners warns of a second library called dep_partition (STA-1140).
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_VARIANT ?= base
PARTITION_STAGE ?= 6_final
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_RESULTS = $(PROJECT_DIR)/build/flow/results/ihp-sg13g2/dep_partition/$(FLOW_VARIANT)

# The views are written from constraints without the clock port's driving cell (views.sdc), by a script
# of the flow's generate_abstract steps.
partition_abstract = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/dep_partition/config.mk WORK_HOME=$(PROJECT_DIR)/build/flow \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) ABSTRACT_SOURCE=$(PARTITION_STAGE) \
	VIEWS_SDC=$(PROJECT_DIR)/constraints/dep_partition/views.sdc \
	run RUN_SCRIPT=$(PROJECT_DIR)/flow/chofu_dep/partition_abstract.tcl RUN_LOG_NAME_STEM=generate_abstract

.PHONY: partition-views
partition-views:
	for corner in fast typ slow; do \
	  $(partition_abstract) CORNERS=$$corner || exit 1; \
	  sed -i "1s/^library (dep_partition)/library (dep_partition_$$corner)/" \
	    $(PARTITION_RESULTS)/dep_partition_$$corner.lib || exit 1; \
	done
