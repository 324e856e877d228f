source $::env(TOP_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/spare_cells.tcl
