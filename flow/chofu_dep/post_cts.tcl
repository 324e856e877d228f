# FORWARDED CLOCK PORT
# A drive-8 buffer beside the pin drives axil_aclk from the root of the cfg_clk tree again.
set block [ord::get_db_block]
set port [$block findBTerm axil_aclk]
set root [$port getNet]
# The net keeps the port's name unless renamed, and the written netlist then joins the gate's output to the port.
$root rename axil_aclk_root
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] axil_aclk_port_buffer]
set port_net [odb::dbNet_create $block axil_aclk_port]
$port disconnect
$port connect $port_net
[$buffer findITerm A] connect $root
[$buffer findITerm X] connect $port_net
set pin [lindex [$port getBPins] 0]
$buffer setLocation [expr { [[$pin getBBox] xMax] + 2000 }] [[$pin getBBox] yMin]
$buffer setPlacementStatus PLACED
global_connect

# TIMING REPAIR AFTER THE TREE
# Port delays count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source $::env(TOP_FLOW)/repair_exceptions.tcl

# USEFUL SKEW AT THE IMAGE BUFFERS
# The macro tree clocks the image buffers with the partitions, about 1.5 ns after the flops that capture their
# A_DOUT, and the 7.3 ns read then missed setup by 0.2 ns. A delay cell ahead of each capture gate's clock pin
# moves those flops later.
estimate_parasitics -placement
set capture_clocks [get_pins u_img_buffer.g_buffer*.u_gate_capture.u_cell/CLK]
if { [llength $capture_clocks] != 2 } {
  utl::error FLW 980 "expected two image buffer capture gates, found [llength $capture_clocks]"
}
set index 0
foreach gate_clock $capture_clocks {
  insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $gate_clock -buffer_name image_capture_skew_$index \
    -net_name image_capture_skew_clk_$index
  incr index
}

estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# SPARES AFTER REPAIR
source $::env(TOP_FLOW)/spare_coverage.tcl
detailed_placement
check_placement -verbose
