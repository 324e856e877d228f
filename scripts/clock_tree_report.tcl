# Clock tree figures: TREE_STAGE=cts reads 4_cts.odb in the flow's run target, TREE_STAGE=grt is sourced at the end
# of the global-route session
source $::env(SCRIPTS_DIR)/load.tcl
source /opt/signoff/sdc.tcl

# DESIGN AND CONSTRAINTS
# As after the tree: port delays count from the mean clock arrival.
# In the global-route session itself (stage grt, sourced after the level's own hook), the design, its constraints
# and its routes are those of the session; parasitics estimated from guides read back gave other slacks.
if {$::env(TREE_STAGE) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  load_design 4_cts.odb 4_cts.sdc
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
}

# TREE WALK
# From each clock port through buffers and inverters; a clock gate starts its branch, and any other cell is a sink.
# Part "root" is the tree from the port down to the gates, which runs at the SDC's rate in every mode.
proc walk_tree {} {
  set parts [dict create]
  set sinks {}
  set drivers {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {![catch {get_property $source direction} direction] && $direction eq "input"} {
        lappend drivers [list root [get_nets -quiet [get_full_name $source]]]
      }
    }
  }
  set seen [dict create]
  while {[llength $drivers] > 0} {
    set next {}
    foreach item $drivers {
      lassign $item part net
      if {$net eq "" || $net eq "NULL"} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[catch {get_cells -of_objects $load} cell]} continue
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[get_property $cell is_clock_gate]} {
          dict lappend parts gate $cell
          lappend next {*}[lmap pin [get_pins -of_objects $cell -filter "direction == output"] {list branch [get_nets -quiet -of_objects $pin]}]
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          dict lappend parts $part $cell
          lappend next {*}[lmap pin [get_pins -of_objects $cell -filter "direction == output"] {list $part [get_nets -quiet -of_objects $pin]}]
        } else {
          lappend sinks $load
        }
      }
    }
    set drivers $next
  }
  return [list $parts $sinks]
}
lassign [walk_tree] parts sinks

proc sinks_of_cells {pins pattern} {
  set found {}
  foreach pin $pins {
    if {[string match $pattern [get_property [get_cells -of_objects $pin] ref_name]]} { lappend found $pin }
  }
  return $found
}

# CELLS AND POWER
# Slow corner, with the SDC's activity and no run's.
set corner [sta::find_scene slow]
set tree_pins {}
foreach part {root gate branch} {
  set cells [expr {[dict exists $parts $part] ? [dict get $parts $part] : {}}]
  set drives [dict create]
  set kinds [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    dict incr drives [lindex [split $master _] end]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -quiet -of_objects $outputs]
    if {$net eq "" || $net eq "NULL"} {
      set kind dummy
    } elseif {[string match delaybuf* $name]} {
      set kind delay
    } elseif {[string match *leaf* $name] || [string match *leaf* [get_full_name $net]]} {
      set kind leaf
    } else {
      set kind trunk
    }
    if {$part eq "gate"} {
      lappend tree_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
      lappend tree_pins {*}$outputs
    } else {
      lappend tree_pins {*}[get_pins -of_objects $cell]
    }
    lassign [sta::instance_power [sta::find_instance $name] $corner] internal switching leakage total
    foreach {key value} [list count 1 power $total internal $internal] {
      dict set kinds $kind $key [expr {([dict exists $kinds $kind $key] ? [dict get $kinds $kind $key] : 0) + $value}]
      dict set kinds all $key [expr {([dict exists $kinds all $key] ? [dict get $kinds all $key] : 0) + $value}]
    }
  }
  set by_drive [lmap {drive count} [lsort -stride 2 -index 0 -integer [dict get $drives]] {string cat $drive: $count}]
  puts [format "TREE %-6s drives {%s}" $part [join $by_drive " "]]
  foreach kind {all trunk leaf delay dummy} {
    if {![dict exists $kinds $kind]} continue
    puts [format "TREE %-6s %-5s cells %4d  power %.3f mW  internal %.3f mW" $part $kind [dict get $kinds $kind count] \
      [expr {[dict get $kinds $kind power] * 1e3}] [expr {[dict get $kinds $kind internal] * 1e3}]]
  }
}
sta::redirect_string_begin
report_power -scene slow
set power_report [sta::redirect_string_end]
foreach line [split $power_report "\n"] {
  if {[regexp {^(Clock|Total)\s} $line]} { puts "POWER $line" }
}

# LATENCY AND SKEW
# Register clock pins only (the gates are no sinks), from sign-off's own procedure for the mean arrival. Port
# registers are those that a functional input port reaches or that reach an output port.
set port_registers [dict create]
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set name [get_full_name $port]
  if {[string match scan_* $name] || [string match *rst_n $name] || $name eq "test_mode"} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $pin} cell]} continue
    dict set port_registers [get_full_name $cell] 1
  }
}
dict for {clock pins} [::clock_arrival::latencies] {
  set by_corner [dict create]
  set port_by_corner [dict create]
  dict for {pin corners} $pins {
    set register [get_full_name [$pin instance]]
    dict for {name seconds} $corners {
      dict lappend by_corner $name $seconds
      if {[dict exists $port_registers $register]} { dict lappend port_by_corner $name $seconds }
    }
  }
  dict for {name values} $by_corner {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    set ports [expr {[dict exists $port_by_corner $name] ? [dict get $port_by_corner $name] : {}}]
    set port_skew 0.0
    foreach value $ports { set port_skew [expr {max($port_skew, abs($value - $mean))}] }
    puts [format "LATENCY %-8s %-5s registers %5d  min %.3f  max %.3f  mean %.3f  spread %.3f ns  port registers %d within %.3f ns of the mean" \
      $clock $name [llength $values] [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {$mean * 1e9}] \
      [expr {($high - $low) * 1e9}] [llength $ports] [expr {$port_skew * 1e9}]]
  }
}
foreach macro [get_cells -quiet -hierarchical -filter "is_memory"] {
  set pin [get_pins -quiet [get_full_name $macro]/A_CLK]
  if {$pin ne ""} { puts [format "MACRO %s A_CLK arrival %.3f ns (slow, late)" [get_full_name $macro] [get_property $pin arrival_max_rise]] }
}
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# SLEW, CAPACITANCE AND FANOUT ON THE TREE
set worst_slew 0.0
set worst_pin ""
foreach pin [concat $tree_pins $sinks] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
}
puts [format "SLEW worst tree pin %.3f ns at %s (slow, late)" $worst_slew $worst_pin]
set worst_slew 0.0
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
}
puts [format "SLEW worst sink clock pin %.3f ns at %s (slow, late)" $worst_slew $worst_pin]
# Standard-cell registers only: at the top the partitions' clock pins are sinks too.
set worst_slew 0.0
foreach pin [sinks_of_cells $sinks sg13g2_*] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
}
puts [format "SLEW worst register clock pin %.3f ns at %s (slow, late)" $worst_slew $worst_pin]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set checks [sta::redirect_string_end]
set tree_names [dict create]
foreach pin [concat $tree_pins $sinks] { dict set tree_names [get_full_name $pin] 1 }
set violations 0
set all_violations 0
foreach line [split $checks "\n"] {
  if {[string match "*(VIOLATED)*" $line]} { incr all_violations }
  set first [lindex $line 0]
  if {[dict exists $tree_names $first]} { incr violations; puts "LIMIT $line" }
}
puts "LIMITS clock pins over a slew, capacitance or fanout limit: $violations (of $all_violations pins in the design)"

# SETUP AND HOLD
# Worst over both corners: setup binds at the slow one and hold at the fast one.
foreach side {max min} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 3
  report_tns -$side -digits 3
  puts "SLACK $side [string map {"\n" " "} [sta::redirect_string_end]]"
}
