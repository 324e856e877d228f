# POWER OF ONE MODE ON BOTH LEVELS
# Settings come from power_modes.py in the environment; every line that it reads starts with a capital word.
# Activity densities are per ns.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  power_modes.tcl: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# LIBRARIES
foreach library [setting POWER_LIBERTY] {
  if {![file exists $library]} {
    fail "Liberty $library not found"
  }
  read_liberty $library
  puts "LIBERTY $library"
}

# NETLISTS
if {[catch {
  read_verilog [setting POWER_PARTITION_NETLIST]
  read_verilog [setting POWER_TOP_NETLIST]
  link_design chofu_dep
} error]} {
  fail "the netlists do not link: $error"
}
set partitions [lsort [lmap instance [get_cells u_part*] {get_full_name $instance}]]
puts "PARTITIONS $partitions"

# PARASITICS
# The top's SPEF is read first, then the partition's at each instance, as in the project's flat timing.
foreach spef [list [setting POWER_TOP_SPEF] [setting POWER_PARTITION_SPEF]] {
  if {![file exists $spef]} {
    fail "SPEF $spef not found"
  }
}
read_spef [setting POWER_TOP_SPEF]
foreach instance $partitions {
  read_spef -path $instance [setting POWER_PARTITION_SPEF]
}

# CONSTRAINTS
if {[catch {read_sdc [setting POWER_SDC]} error]} {
  fail "read_sdc [setting POWER_SDC] failed: $error"
}
set_propagated_clock [all_clocks]

# ACTIVITY
set saif [setting POWER_SAIF]
if {![file exists $saif]} {
  fail "activity file $saif not found"
}
if {[catch {read_saif -scope [setting POWER_SCOPE] $saif} error]} {
  fail "read_saif $saif failed: $error"
}

# Cells whose names hold a divider come as commands from the same dump, since the SAIF reader cannot name them.
# A net of the cell model that is no pin of the cell (int_fwire_IQ, notifier) finds nothing.
proc activity {pin density duty} {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    incr ::pins_missed
    return
  }
  set_power_activity -pins $found -density $density -duty $duty
  incr ::pins_set
}
set pins_set 0
set pins_missed 0
set pins [setting POWER_PINS]
if {![file exists $pins]} {
  fail "activity commands $pins not found"
}
source $pins
puts "COMMANDS $pins_set set, $pins_missed not a pin"
report_activity_annotation
source [file join [file dirname [info script]] gated_clocks.tcl]
report_gated_clock_activity

# POWER
puts "BLOCK"
report_power -digits 6
foreach instance $partitions {
  puts "PARTITION $instance"
  report_power -instances [get_cells $instance] -digits 6
}
set memories [get_cells -hierarchical -filter "is_memory"]
foreach memory $memories {
  puts "MEMORY [get_full_name $memory] [get_property $memory ref_name]"
}
puts "MEMORIES"
report_power -instances $memories -digits 6
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  report_power -instances [get_cells -hierarchical *] -digits 6 > $::env(POWER_INSTANCES)
  puts "INSTANCES $::env(POWER_INSTANCES)"
}
puts "DONE"
