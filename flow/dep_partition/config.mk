PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_FLOW := $(PROJECT_DIR)/flow/dep_partition
COMMON_FLOW := $(PROJECT_DIR)/flow/common

# DESIGN
export DESIGN_NAME = dep_partition
export DESIGN_NICKNAME = dep_partition
export PLATFORM = ihp-sg13g2

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/common/clk_gate.sv \
                        $(PROJECT_DIR)/rtl/common/sram_1024x64.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))

# The flow SDC leaves scan_en and test_mode free, so that shift paths get repaired too.
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints/dep_partition
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# SRAM BANKS
export SRAM_NAME = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
# Liberty copies made by flow.mk, without the kit's unusable A_DOUT capacitance limit
SRAM_VIEWS = $(PROJECT_DIR)/build/flow/views
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds

# CORNERS
export CORNERS = slow fast

# SYNTHESIS
# ABC's area script, which maps for delay; its speed script gives slower logic on this kit.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# Yosys's generic abc -fast pass ran over 15 minutes on the convolution without ending; the
# area script maps the generic gates directly.
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export TMPDIR = /tmp

# FLOORPLAN
# The outline fixed at RTL freeze, which the top's floorplan is built around. size.tcl fails if the
# banks and the channel give another width, or if the cells after scan replacement need more than
# PARTITION_UTILIZATION of its free core area.
export PARTITION_DIE_WIDTH = 1618.56
export PARTITION_DIE_HEIGHT = 1179.36
export PARTITION_UTILIZATION = 56
export PARTITION_CHANNEL = 40
export PARTITION_MAX_ASPECT = 1.6
export PARTITION_HALO = 5
export SCAN_CHAINS = 4
export TIE_MASTERS = $(firstword $(TIEHI_CELL_AND_PORT)) $(firstword $(TIELO_CELL_AND_PORT))
export SPARE_TIE = $(TIELO_CELL_AND_PORT)
export COMMON_FLOW PARTITION_FLOW
export PRE_FLOORPLAN_TCL = $(PARTITION_FLOW)/size.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PARTITION_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(PARTITION_FLOW)/keepouts.tcl
export IO_PLACER_V = Metal2 Metal4
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(COMMON_FLOW)/repair_placed.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
# A buffer every 200 um takes three levels off the deepest gated branch, which sets the insertion delay, and
# 300 um broke the fanout limit of 8 at the bank gates' branches.
export CTS_BUF_DISTANCE = 200
# The tree builder takes sg13g2_buf_16 for the root, every leaf and every delay buffer, whatever the buffer list
# says, so the sizes are named here: the tree then draws half the power.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
                  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
# Sign-off times each corner alone on extracted wires, so hold is repaired with room to spare.
export HOLD_SLACK_MARGIN = 0.06
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/global_route_hook.tcl
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PWR_NETS_VOLTAGES = VDD 1.08
export GND_NETS_VOLTAGES = VSS 0.0

# METAL FILL
# The rules are flow.mk's copy of the kit's without TopMetal2. The platform sets FILL_CONFIG
# unconditionally, hence the override.
export USE_FILL = 1
override export FILL_CONFIG = $(SRAM_VIEWS)/fill_partition.json

# ECO
# The global-route hook only sets the clock port's rule, so the ECO sources it again before routing.
export ECO_ROUTE_TCL = $(PARTITION_FLOW)/pre_global_route.tcl
# Every SRAM pin that the ECO's repairs leave without a diode gets one after the last repair, and the ECO stops if
# one is left without after routing (flow/common/block_diodes.tcl).
export ECO_EDGE_DIODES_TCL = $(COMMON_FLOW)/block_diodes.tcl
