# FORWARDED CLOCK PORT
# A drive-8 buffer beside the pin drives axil_aclk from the root of the cfg_clk tree again.
set block [ord::get_db_block]
set port [$block findBTerm axil_aclk]
set root [$port getNet]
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

source $::env(COMMON_FLOW)/post_cts.tcl
