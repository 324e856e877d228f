source $::env(TOP_FLOW)/repair_exceptions.tcl

# CROSSINGS WITH CFG_CLK IN A TWO-CORNER SESSION
# The same latency error misjudges setup between cfg_clk and the other clocks, and setup repair removed the
# hold cells that the one-corner passes had added there (run top6: hold -0.366 ns at the fast corner on the
# crystal tables' A_DIN). The one-corner passes repair those paths, and this pass leaves them alone.
set_false_path -setup -from [get_clocks {clk axil_aclk}] -to [get_clocks cfg_clk]
set_false_path -setup -from [get_clocks cfg_clk] -to [get_clocks {clk axil_aclk}]
