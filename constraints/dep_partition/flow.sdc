set clk_period 10.0
# The flow reads a copy of this file from its results folder, so the path comes from its settings.
source [file join $::env(CONSTRAINTS_DIR) partition.sdc]
