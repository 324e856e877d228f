# One mode's power session, then the same power with the activity that BREAKDOWN_COMMANDS changes
set ::env(POWER_INSTANCES) ""
source [file join [file dirname [info script]] signoff power_modes.tcl]

puts "CHANGED"
source $::env(BREAKDOWN_COMMANDS)
report_power -digits 6
report_power -instances [get_cells -hierarchical *] -digits 6 > $::env(BREAKDOWN_INSTANCES)
puts "CHANGED DONE"
