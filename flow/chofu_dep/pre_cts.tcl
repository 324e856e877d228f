# FORWARDED CLOCK PORT
# axil_aclk shares the net that u_cfg_gate drives. The tree builder skips a clock net that already drives a
# buffer (CTS-0105), so the port buffer from placement would leave every cfg_clk register without a tree;
# and with the port on that net, the clock axil_aclk overlaps cfg_clk (CTS-0114). The buffer and the clock
# are taken out here, and put back once the tree stands.
set block [ord::get_db_block]
set port_net [[$block findBTerm axil_aclk] getNet]
foreach term [$port_net getITerms] {
  if { [$term isOutputSignal] && [string match {sg13g2_buf_*} [[[$term getInst] getMaster] getName]] } {
    remove_buffers [get_cells [[$term getInst] getName]]
  }
}
delete_generated_clock [get_clocks axil_aclk]
