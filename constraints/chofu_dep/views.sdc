# Constraints of the top's Liberty views for hand-off (make handoff): functional mode, without the clock ports'
# driving cells, as the partition's views.sdc.
set timing_views 1
source [file join [file dirname [info script]] func.sdc]

# FORWARDED CLOCKS
# write_timing_model relates an arc only to a clock whose source is a port. Through cfg_clk, whose source is the
# gate's output, the AXI4-Lite registers got no arc, and through axil_aclk, whose source is the output port itself,
# that port got arcs related to itself. Both generated clocks are therefore deleted, so clk propagates through
# u_cfg_gate to those registers and to axil_aclk. The chip defines the division again on the block's axil_aclk pin.
delete_generated_clock [get_clocks {axil_aclk cfg_clk}]
