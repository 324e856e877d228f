source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/spare_cells.tcl

# Buffers from timing-driven placement arrive without supply connections.
global_connect
