set core_period 40.0
set event_period 40.0
set cfg_edges {1 2 3}
source [file join [file dirname [info script]] clocks.tcl]

# MODE
# Scan shift: the test mode makes u_cfg_gate pass every clk pulse (cfg_edges above) and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports evt_rst_n]

# The tester drives and samples the scan ports 10 ns either side of its 40 ns clock edges
set scan_budget 10.0
source [file join [file dirname [info script]] interfaces.tcl]
source [file join [file dirname [info script]] crossings.tcl]
