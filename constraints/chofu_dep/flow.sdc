set core_period 10.0
set event_period 12.5
set cfg_edges {1 2 5}
source $::env(CONSTRAINTS_DIR)/clocks.tcl

# scan_en and test_mode stay free here, so that the flow repairs shift paths as well. The sign-off modes fix them.
set scan_budget 2.0
source $::env(CONSTRAINTS_DIR)/interfaces.tcl

# CROSSINGS
# The flow replaces every flop with its scan twin after reading this file, which would orphan exceptions on
# register pins. Here the crossings between evt_clk and the clk domains are therefore bounded clock to clock,
# with the same bound and no hold check; the sign-off modes name the synchronizers and FIFO words themselves.
foreach {launch capture} {evt_clk clk clk evt_clk} {
  set_max_delay -ignore_clock_latency 10.0 -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
