set core_period 10.0
set event_period 12.5
set cfg_edges {1 2 5}
source [file join [file dirname [info script]] clocks.tcl]

# MODE
# Memory BIST runs at the functional clocks with scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The scan ports carry nothing during BIST. They keep a 2 ns budget so that the chain ends stay timed.
set scan_budget 2.0
source [file join [file dirname [info script]] interfaces.tcl]
source [file join [file dirname [info script]] crossings.tcl]
