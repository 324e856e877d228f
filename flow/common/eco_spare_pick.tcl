# SPARE CELLS FOR SLOW SRAM INPUTS, PICKED ON THE ROUTED DATABASE
# Reads the ECO's routed database and the parasitics of its last extraction (5_route_ecoN_after_CORNER.spef,
# taken from the same wires), and lists each SRAM input whose slew at any loaded corner exceeds ECO_SPARE_SLEW
# (ns). For each, the driver gets the free spare buffer that adds the least wire to the way from the driver to the
# pin, among those stronger than the driver; flow/common/eco_spare.tcl then puts it in front of the driver.
#   ECO_SPARE_PICKS: the file written, one "driver spare" pair per line, empty when no pin needs one
# Sign-off reads 0.5952 ns as the SRAM inputs' slew limit. In the fourth rebuild's top the ECO's last extraction
# read 0.62 ns on the image buffer's A_DIN[48], where sign-off read 0.6159 ns.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(ECO_SPARE_SLEW)

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set found [lsort -dictionary [glob -nocomplain $::env(RESULTS_DIR)/5_route_eco*_after_$corner.spef]]
  if { ![llength $found] } {
    utl::error FLW 981 "no extraction of the ECO's last pass at $corner in $::env(RESULTS_DIR)"
  }
  read_spef -corner $corner [lindex $found end]
  puts "read [lindex $found end] at $corner"
}

proc drive_of {master} {
  if { [regexp {_([0-9]+)$} $master -> drive] } { return $drive }
  return 0
}
proc center {box} {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc distance {a b} {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Free spare buffers: a spare_* buffer whose output drives nothing.
set free {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match spare_* [$inst getName]] || ![string match sg13g2_buf_* $master] } { continue }
  set busy 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { set busy 1 }
  }
  if { !$busy } { lappend free $inst }
}
puts "free spare buffers: [llength $free]"

set picks {}
set used {}
set slow_pins 0
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } { continue }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if { $slew <= $limit } { continue }
    incr slow_pins
    set driver_pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if { $driver_pin eq "" } {
      puts "WARNING: [get_full_name $pin] reads $slew ns and is driven by a port, which no spare can help"
      continue
    }
    set driver [$block findInst [get_full_name [get_cells -of_objects $driver_pin]]]
    if { [lsearch -exact -index 0 $picks [$driver getName]] >= 0 } {
      puts "[get_full_name $pin] reads $slew ns; its driver [$driver getName] has its spare already"
      continue
    }
    set driver_at [center [$driver getBBox]]
    set pin_at [center [$iterm getBBox]]
    set direct [distance $driver_at $pin_at]
    set best ""
    set best_cost 0
    foreach spare $free {
      if { [lsearch -exact $used [$spare getName]] >= 0 } { continue }
      if { [drive_of [[$spare getMaster] getName]] <= [drive_of [[$driver getMaster] getName]] } { continue }
      set spare_at [center [$spare getBBox]]
      set cost [expr { [distance $driver_at $spare_at] + [distance $spare_at $pin_at] - $direct }]
      if { $best eq "" || $cost < $best_cost } {
        set best $spare
        set best_cost $cost
      }
    }
    if { $best eq "" } {
      puts "WARNING: [get_full_name $pin] reads $slew ns and no free spare buffer is stronger than [$driver getName]"
      continue
    }
    lappend used [$best getName]
    lappend picks [list [$driver getName] [$best getName]]
    puts [format "pick: %s (%.4f ns) driven by %s (%s): %s (%s), %.1f um of added wire, %.1f um from the driver" \
      [get_full_name $pin] $slew [$driver getName] [[$driver getMaster] getName] [$best getName] \
      [[$best getMaster] getName] [expr { double($best_cost) / $dbu }] \
      [expr { double([distance $driver_at [center [$best getBBox]]]) / $dbu }]]
  }
}
set stream [open $::env(ECO_SPARE_PICKS) w]
foreach pair $picks {
  puts $stream $pair
}
close $stream
puts "SRAM inputs over $limit ns: $slow_pins; spares picked: [llength $picks]"
