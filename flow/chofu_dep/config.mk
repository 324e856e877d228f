PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW := $(PROJECT_DIR)/flow/chofu_dep
export COMMON_FLOW := $(PROJECT_DIR)/flow/common

# DESIGN
export DESIGN_NAME = chofu_dep
export DESIGN_NICKNAME = chofu_dep
export PLATFORM = ihp-sg13g2

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))

# The partitions are hardened: synthesis keeps dep_partition as a black box, and later stages read its abstract.
export SYNTH_BLACKBOXES = dep_partition
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_blackbox.tcl

# CONSTRAINTS
# The flow SDC leaves scan_en and test_mode free, so that shift paths get repaired too.
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints/chofu_dep
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 10000

# MACROS
# Both SRAMs come from the kit's SRAM folder: the platform's copy of the 1024x64 Liberty gives A_DOUT a
# maximum capacitance of 6.4e-14 pF, which stops repair (RSZ-0169), where the kit's gives 0.064 pF. The
# partition comes from its own flow. The partition's views are read only once they exist, and never by synthesis,
# which takes the black box from the RTL (the typical view list feeds synthesis alone).
# The kit lies in /opt/pdk where PDK_ROOT is not set.
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TABLE_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export IMAGE_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
export PARTITION_RESULTS ?= $(WORK_HOME)/results/$(PLATFORM)/dep_partition/$(FLOW_VARIANT)
PARTITION_VIEWS = $(wildcard $(PARTITION_RESULTS)/dep_partition.lef)

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TABLE_SRAM).lef \
                         $(SRAM_DIR)/lef/$(IMAGE_SRAM).lef \
                         $(PARTITION_VIEWS)
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(TABLE_SRAM)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(IMAGE_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TABLE_SRAM)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(IMAGE_SRAM)_slow_1p08V_125C.lib \
                              $(if $(PARTITION_VIEWS),$(PARTITION_RESULTS)/dep_partition_slow.lib)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TABLE_SRAM)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(IMAGE_SRAM)_fast_1p32V_m55C.lib \
                              $(if $(PARTITION_VIEWS),$(PARTITION_RESULTS)/dep_partition_fast.lib)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(TABLE_SRAM).gds \
                        $(SRAM_DIR)/gds/$(IMAGE_SRAM).gds \
                        $(if $(PARTITION_VIEWS),$(PARTITION_RESULTS)/6_final.gds)

# CORNERS
export CORNERS = slow fast

# SYNTHESIS
# The area script maps for delay on this kit; the speed script left slower logic.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export TMPDIR = /tmp

# FLOORPLAN
# Die and core follow from the partition outline and the spine macros (size.tcl).
export SPINE_CHANNEL = 40
export SPINE_CLEARANCE = 20
export SPINE_TABLE_BAND = 100
export SPINE_WEST_LOGIC = 180
export SPINE_BUFFER_GAP = 20
export DIE_MARGIN = 40
export TM1_WIDTH = 10
export TM1_SPACING = 15
export TM1_PITCH = 50
export SCAN_CHAINS = 4
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/size.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export MACRO_HALO = 10
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/supply_pins.tcl
export SUPPLY_FEED_WIDTH = 30
export SUPPLY_FEED_CLEARANCE = 5
export SUPPLY_FEED_PAIR_OFFSET = 25
export SUPPLY_ACCESS_MARGIN = 4

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export SPARE_TIE = $(TIELO_CELL_AND_PORT)

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Drive-8 trunk and delay buffers and drive-4 leaves as in the partition, with the macro clock pins clustered
# within 200 um, because clusters across the die left a leaf on millimetres of wire to the partitions' pins.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
                  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
                  -macro_clustering_max_diameter 200
export HOLD_SLACK_MARGIN = 0.03
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PWR_NETS_VOLTAGES = VDD 1.08
export GND_NETS_VOLTAGES = VSS 0.0

# ECO
# The ECO keeps the diodes beside the partition pins, so before routing it sets the clock nets' rules only, and
# its two-corner pass leaves the crossings with cfg_clk, which the one-corner passes repair, alone.
export ECO_ROUTE_TCL = $(TOP_FLOW)/clock_rules.tcl
export ECO_CONSTRAINTS_TCL = $(TOP_FLOW)/eco_exceptions.tcl
# The one-corner passes leave room on those crossings for the last pass's reroute, which does not time them.
export ECO_ONE_CORNER_TCL = $(TOP_FLOW)/eco_one_corner.tcl
# The spine's long nets are held to 270 fF. Neither the cells' Liberty nor the SDC sets a limit on these outputs, so
# sign-off's electrical check, which judges those limits, does not read one; the ECO's own report lists the pins
# over 270 fF (73 in the fourth rebuild, worst 0.42 pF on the clock buffer clkbuf_6_27_0_clk_regs).
export ECO_MAX_CAPACITANCE = 0.27
export ECO_CLOCK_REACH = 500
# SRAM outputs whose nets span 150 um or more get a buffer at the pin (the kit allows 64 fF on A_DOUT).
export ECO_MACRO_OUTPUT_REACH = 150
# Diodes on the global routes before the last detailed route, with 30% margin on each antenna ratio.
export ECO_GRT_ANTENNA_MARGIN = 30
# The ECO's last pass takes out every signal wire and routes again, with its own antenna repair (above, and up to
# three rounds after detailed routing), so the flow's detailed route makes no antenna repair of its own. In the
# fourth rebuild those rounds took 50 of its 73 minutes (one guides-tiles iteration alone 24 minutes, on one
# thread), for wires that the ECO then removed.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ECO_SPARE_TCL = $(TOP_FLOW)/spare_coverage.tcl
# Every pin of a partition or SRAM that the ECO's repairs leave without a diode gets one after the last repair, and
# the ECO and the spare-cell ECO stop if one is left without (the sixth rebuild's ECO left 11).
export ECO_EDGE_DIODES_TCL = $(COMMON_FLOW)/block_diodes.tcl

# METAL FILL
# The kit's rules on every metal up to TopMetal2. Activ and denser metal fill are added to the GDS after the
# flow (flow/common/fill_gds.py); no poly fill is drawn.
export USE_FILL = 1
# No fill of the top within 1 um of a partition on the layers that the partition fills (flow/common/fill_trim.tcl).
export PRE_FINAL_REPORT_TCL = $(COMMON_FLOW)/fill_trim.tcl
export FILL_TRIM_MASTERS = dep_partition
export FILL_TRIM_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
