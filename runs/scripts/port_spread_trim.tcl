# Greedy trim of the tree builder's delay buffers on the partition's clock tree, judged at the tree stage.
# Environment: BUILD (a build folder), PROJECT (the checkout), PORT_REGS (the port registers of the partition's
# sign-off timing folder, one name a line), STEP (ns a register must lie after the mean for its buffer to go).
# Nothing is written: the trimmed tree is only timed.
set build $::env(BUILD)
set_thread_count 1
read_liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $build/flow/views/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $build/flow/results/ihp-sg13g2/dep_partition/base/4_1_cts.odb
set clk_period 10.0
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/dep_partition/func.sdc
set_propagated_clock [all_clocks]
source /opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
foreach kind {-cell_delay -net_delay} { set_timing_derate -early 1.0 $kind; set_timing_derate -late 1.0 $kind }

set block [ord::get_db_block]
set port_regs [dict create]
set f [open $::env(PORT_REGS)]
foreach line [split [read $f] "\n"] { if { $line ne "" } { dict set port_regs $line 1 } }
close $f

proc is_reg {master} { return [regexp {^sg13g2_(s?df|dl)} $master] }

proc arrivals {} {
  set result [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if { ![is_reg [get_property $inst ref_name]] } { continue }
    dict set result [get_full_name $inst] [get_property $pin arrival_max_rise]
  }
  return $result
}

proc spread {arr} {
  global port_regs
  set sum 0.0
  dict for {name a} $arr { set sum [expr {$sum + $a}] }
  set mean [expr {$sum / [dict size $arr]}]
  set worst 0.0
  set who ""
  dict for {name a} $arr {
    if { ![dict exists $port_regs $name] } { continue }
    set d [expr {abs($a - $mean)}]
    if { $d > $worst } { set worst $d; set who $name }
  }
  return [list $mean $worst $who]
}

# registers behind a clock-tree instance
proc sinks {inst} {
  set out {}
  set todo [list $inst]
  while { [llength $todo] } {
    set cur [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach it [$cur getITerms] {
      if { ![$it isOutputSignal] } { continue }
      set net [$it getNet]
      if { $net eq "NULL" } { continue }
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } { continue }
        set li [$load getInst]
        set m [[$li getMaster] getName]
        if { [is_reg $m] } {
          lappend out [string map {\\ ""} [$li getName]]
        } elseif { [regexp {^sg13g2_(buf|slgcp|lgcp|inv|dlygate)} $m] } {
          lappend todo $li
        }
      }
    }
  }
  return $out
}

proc sinks_cache {} { return $::last_sinks }
proc bypass {inst} {
  set in_net ""
  set out_net ""
  foreach it [$inst getITerms] {
    if { [$it getSigType] in {POWER GROUND} } { continue }
    if { [$it isInputSignal] } { set in_net [$it getNet] }
    if { [$it isOutputSignal] } { set out_net [$it getNet] }
  }
  set loads {}
  foreach load [$out_net getITerms] {
    if { [$load getInst] ne $inst } { lappend loads $load }
  }
  foreach load $loads { $load disconnect; $load connect $in_net }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set arr [arrivals]
lassign [spread $arr] mean worst who
puts [format "before: registers %d, mean %.3f, port-register spread %.3f (%s)" [dict size $arr] $mean $worst $who]
report_worst_slack -max
report_worst_slack -min

set removed {}
set budget [expr {$::env(STEP) + 0.0}]

# TRIM
# A delay buffer goes only where every register behind it lies more than STEP after the mean.
for {set round 0} {$round < 40} {incr round} {
  set arr [arrivals]
  lassign [spread $arr] mean worst who
  set best ""
  set best_late 0.0
  foreach inst [$block getInsts] {
    if { ![string match delaybuf_* [$inst getName]] } { continue }
    set regs [sinks $inst]
    if { [llength $regs] == 0 } { continue }
    set early 1e9
    foreach r $regs { if { [dict get $arr $r] < $early } { set early [dict get $arr $r] } }
    set late [expr {$early - $mean}]
    if { $late > $budget && $late > $best_late } { set best $inst; set best_late $late }
  }
  if { $best eq "" } { break }
  set name [$best getName]
  set ::last_sinks [sinks $best]
  bypass $best
  lappend removed $name
  set arr2 [arrivals]
  lassign [spread $arr2] mean2 worst2 who2
  puts [format "round %d: bypassed %s (%d registers behind), earliest register %.3f after the mean; now mean %.3f, spread %.3f (%s)" $round $name [llength [sinks_cache]] $best_late $mean2 $worst2 $who2]
}
set arr [arrivals]
lassign [spread $arr] mean worst who
puts [format "after: %d removed, registers %d, mean %.3f, port-register spread %.3f (%s)" [llength $removed] [dict size $arr] $mean $worst $who]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
