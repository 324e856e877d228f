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

# CONFIGURATION CLOCK
# With cfg_clk defined on the gate's output, the tree builder cannot trace clk to the cfg_clk registers
# (CTS-0179), takes the gate for a sink of no insertion delay and delays it to the partitions' internal
# latency, which left those registers about 1.7 ns behind the clk registers at the slow corner. Without the
# generated clock the gate is balanced like every other clock gate. The constraints come back after the tree.
delete_generated_clock [get_clocks cfg_clk]
