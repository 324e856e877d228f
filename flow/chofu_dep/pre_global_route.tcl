# GLOBAL ROUTE CAPACITY
# The capacity settings are read at the floorplan and kept in the database; they are set again here so that a
# change reaches a placed database too.
source $::env(FASTROUTE_TCL)

source $::env(TOP_FLOW)/clock_rules.tcl

# A diode beside each input pin of the partitions and SRAMs, and beside each gate that one of their outputs drives
# (flow/common/block_diodes.tcl).
source $::env(COMMON_FLOW)/block_diodes.tcl
puts "Block-pin diodes: [block_diode_repair]"
global_connect
detailed_placement
