# With two corners in one session the timer gives cfg_clk and axil_aclk the latency up to u_cfg_gate from
# the other corner, about 1.3 ns off here, so hold repair filled the AXI4-Lite inputs with delay cells that
# then broke setup. The flow repairs no hold check between cfg_clk and the other two clocks, and each corner
# alone is checked for them. Within cfg_clk the common path cancels the error.
set_false_path -hold -from [get_clocks {clk axil_aclk}] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks {clk axil_aclk}]
