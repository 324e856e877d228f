# BEFORE GLOBAL ROUTING
# The clock port's rule (pre_global_route.tcl, which the ECO sources again before its own routing), then a diode
# beside each input pin of the four SRAMs and beside each gate that an SRAM output drives
# (flow/common/block_diodes.tcl).
source $::env(PARTITION_FLOW)/pre_global_route.tcl
source $::env(COMMON_FLOW)/block_diodes.tcl
puts "Block-pin diodes: [block_diode_repair]"
global_connect
detailed_placement
