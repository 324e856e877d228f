# GLOBAL ROUTE CAPACITY
# The capacity settings are read at the floorplan and kept in the database; they are set again here so that a
# change reaches a placed database too.
source $::env(FASTROUTE_TCL)

source $::env(TOP_FLOW)/clock_rules.tcl

source $::env(TOP_FLOW)/partition_diodes.tcl
