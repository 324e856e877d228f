set clk_period 10.0
source [file join [file dirname [info script]] partition.sdc]

# MODE
# Scan is off and the reset reaches every register directly from the top.
set_case_analysis 0 [get_ports {scan_en test_mode}]
