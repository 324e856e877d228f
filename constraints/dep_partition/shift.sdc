set clk_period 40.0
source [file join [file dirname [info script]] partition.sdc]

# MODE
# Scan shift: every register takes its scan input, and clock gates pass every pulse.
set_case_analysis 1 [get_ports {scan_en test_mode}]
