# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]

# CONFIGURATION CLOCK
# The gate u_cfg_gate passes every second clk pulse, or every pulse in test mode, so cfg_clk is generated on its output
set cfg_gate_output [get_pins *u_cfg_gate*/GCLK]
if {[llength $cfg_gate_output] != 1} {
    error "expected one GCLK pin under u_cfg_gate, found [llength $cfg_gate_output]"
}
create_generated_clock -name cfg_clk -source [get_ports clk] -edges $cfg_edges $cfg_gate_output

# AXI4-Lite master clock, forwarded from cfg_clk on the port axil_aclk
create_generated_clock -name axil_aclk -source $cfg_gate_output -master_clock cfg_clk -divide_by 1 [get_ports axil_aclk]

# EVENT CLOCK
create_clock -name evt_clk -period $event_period [get_ports evt_clk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
