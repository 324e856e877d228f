# FLAT TIMING ACROSS BOTH LEVELS
# OpenSTA holds one corner per session, so each corner is a run of its own.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set work [file join $root build signoff_scripts flat_sta]
file mkdir $work
set passed 0
set failed 0

proc check {condition message} {
  global passed failed
  if {$condition} {
    puts "PASS  $message"
    incr passed
  } else {
    puts "FAIL  $message"
    incr failed
  }
}

proc finish {} {
  global passed failed
  if {$passed + $failed == 0} {
    check 0 "flat_sta: nothing was checked"
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc results {level} {
  return [file join $::root build flow results ihp-sg13g2 $level $::variant]
}

proc final_netlist {level} {
  set written [file join [results $level] 6_final.v]
  if {[file exists $written]} {
    return $written
  }
  return [file join [results $level] 6_final.odb]
}

# A database is written out as Verilog by OpenROAD first.
proc netlist {level path} {
  if {![file exists $path]} {
    check 0 "$level: $path not found"
    finish
  }
  if {[file extension $path] ne ".odb"} {
    puts "read  $level netlist $path"
    return $path
  }
  set output [file join $::work "${level}_[file rootname [file tail $path]].v"]
  set script [file join $::work "write_${level}.tcl"]
  set handle [open $script w]
  puts $handle "read_db {$path}\nwrite_verilog {$output}"
  close $handle
  if {[catch {exec openroad -no_init -no_splash -exit $script >& [file join $::work "write_${level}.log"]} error]} {
    check 0 "$level: writing a netlist from $path failed ($error)"
    finish
  }
  puts "read  $level netlist written from $path"
  return $output
}

# SETTINGS
# FLAT_TOP and FLAT_PARTITION name a netlist (.v) or a database (.odb), by default each level's final one.
# Without parasitics the run fails, unless FLAT_NO_SPEF=1 asks for an estimate on placed databases.
set corner [setting FLAT_CORNER ""]
set mode [setting FLAT_MODE func]
if {$corner ni {slow fast}} {
  check 0 "FLAT_CORNER is '$corner', not slow or fast"
  finish
}
set sdc [setting FLAT_SDC [file join $root constraints chofu_dep $mode.sdc]]
if {![file exists $sdc]} {
  check 0 "no constraints for mode '$mode' ($sdc)"
  finish
}
set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]

# LIBRARIES
set cell_libs [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list [file join $cell_libs [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]]]
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  lappend libraries [file join $sram_libs ${sram}_$suffix.lib]
}
foreach library $libraries {
  if {![file exists $library]} {
    check 0 "Liberty $library not found"
    finish
  }
  read_liberty $library
  puts "read  $library"
}

# NETLISTS
set partition_netlist [netlist dep_partition [setting FLAT_PARTITION [final_netlist dep_partition]]]
set top_netlist [netlist chofu_dep [setting FLAT_TOP [final_netlist chofu_dep]]]
read_verilog $partition_netlist
read_verilog $top_netlist
link_design chofu_dep
set partitions [get_cells u_part*]
check [expr {[llength $partitions] == 4}] "top linked with [llength $partitions] partition instances from the partition netlist"

# PARASITICS
# Each copy of the partition gets the partition's SPEF under its own instance path.
proc read_parasitics {} {
  global no_spef corner partitions top_spef partition_spef
  if {$no_spef} {
    return
  }
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $partition_spef
  }
  read_spef $top_spef
}

set top_spef [setting FLAT_TOP_SPEF [file join $root build signoff chofu_dep parasitics $corner.spef]]
set partition_spef [setting FLAT_PARTITION_SPEF [file join $root build signoff dep_partition parasitics $corner.spef]]
if {$no_spef} {
  puts "not read: SPEF of either level (FLAT_NO_SPEF=1); wires have no parasitics and clocks stay ideal, so this is an estimate"
} else {
  foreach spef [list $partition_spef $top_spef] {
    if {![file exists $spef]} {
      check 0 "SPEF $spef not found"
      finish
    }
  }
  read_parasitics
  puts "read  $partition_spef at each of [get_full_name $partitions]"
  puts "read  $top_spef"
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The mean clock arrival that the SDC takes counts the partitions' registers too, since the netlist is flat here.
read_sdc $sdc
puts "read  $sdc (mode $mode, corner $corner)"
if {!$no_spef} {
  set_propagated_clock [all_clocks]
  # A load set by the SDC is timed correctly only once the SPEF is read again.
  read_parasitics
}

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3 -fields {slew cap fanout}
check [expr {$setup_wns >= 0}] [format "setup %s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $setup_wns $setup_tns]
check [expr {$hold_wns >= 0}] [format "hold %s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $hold_wns $hold_tns]
puts "not judged here: recovery, removal, pulse width, slew, capacitance and fanout, which each level's sign-off run checks"
finish
