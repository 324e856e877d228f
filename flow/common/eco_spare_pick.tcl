# SPARE CELLS FOR SLOW SRAM INPUTS, PICKED ON THE ROUTED DATABASE
# Reads the ECO's routed database and the parasitics of its last extraction (5_route_ecoN_after_CORNER.spef,
# taken from the same wires), and lists each SRAM input whose slew at any loaded corner exceeds ECO_SPARE_SLEW
# (ns). For each, the driver gets the free spare buffer that adds the least wire to the way from the driver to the
# pin, among those stronger than the driver; flow/common/eco_spare.tcl then puts it in front of the driver.
#   ECO_SPARE_PICKS: the file written, one "driver spare" pair per line, empty when no pin needs one
# Sign-off reads 0.5952 ns as the SRAM inputs' slew limit. In the fourth rebuild's top the ECO's last extraction
# read 0.62 ns on the image buffer's A_DIN[48], where sign-off read 0.6159 ns.
# Two more kinds of pin get a spare in front of their driver, where ECO_SPARE_HOLD and ECO_SPARE_CAP_MARGIN are set:
#   - a register data pin whose hold slack at any loaded corner is under ECO_SPARE_HOLD (ns), when every load of
#     the driver's net has ECO_SPARE_SETUP_ROOM (ns) of setup slack or more, since the spares and their detour
#     delay them all; the spare closest to the way from the driver to the pin is taken, and a chain of them where
#     the pin lacks more than ECO_SPARE_HOLD_STEP (ns);
#   - a cell output within ECO_SPARE_CAP_MARGIN percent of its capacitance limit at any loaded corner, or over it,
#     whose paths have ECO_SPARE_SETUP_ROOM ns of setup slack; it then drives only the spare, and the spare closest
#     to the driver is taken.
# The ECO's last pass routes every wire again after its repairs, so hold misses of a few picoseconds and a pin
# just over its capacitance limit can be left: in the seventh rebuild's top sign-off read hold -0.009 ns at
# g_link[0].u_link.cfg_spine_q[29] (fast) and 300.7 fF on max_cap11702/X (limit 300 fF).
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

# The free spare buffer, stronger than the driver (of any strength where ANY_DRIVE is 1), that adds the least wire
# to the way from the driver to the target; a driver is given one spare at most. Returns the spare, or "".
proc pick_spare {driver target_at reason {any_drive 0}} {
  upvar 1 free free used used picks picks dbu dbu
  if { [lsearch -exact -index 0 $picks [$driver getName]] >= 0 } {
    puts "$reason: its driver [$driver getName] has its spare already"
    return ""
  }
  set driver_at [center [$driver getBBox]]
  set direct [distance $driver_at $target_at]
  set best ""
  set best_cost 0
  foreach spare $free {
    if { [lsearch -exact $used [$spare getName]] >= 0 } { continue }
    if { !$any_drive && [drive_of [[$spare getMaster] getName]] <= [drive_of [[$driver getMaster] getName]] } {
      continue
    }
    set spare_at [center [$spare getBBox]]
    set cost [expr { [distance $driver_at $spare_at] + [distance $spare_at $target_at] - $direct }]
    if { $best eq "" || $cost < $best_cost } {
      set best $spare
      set best_cost $cost
    }
  }
  if { $best eq "" } {
    puts "WARNING: $reason: no free spare buffer is stronger than [$driver getName]"
    return ""
  }
  lappend used [$best getName]
  lappend picks [list [$driver getName] [$best getName]]
  puts [format "pick: %s driven by %s (%s): %s (%s), %.1f um of added wire, %.1f um from the driver" \
    $reason [$driver getName] [[$driver getMaster] getName] [$best getName] \
    [[$best getMaster] getName] [expr { double($best_cost) / $dbu }] \
    [expr { double([distance $driver_at [center [$best getBBox]]]) / $dbu }]]
  return $best
}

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
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    if { [lsearch -exact -index 0 $picks [$driver getName]] >= 0 } {
      puts "[get_full_name $pin] reads $slew ns; its driver [$driver getName] has its spare already"
      continue
    }
    pick_spare $driver [center [$iterm getBBox]] "[get_full_name $pin] ($slew ns)"
  }
}
puts "SRAM inputs over $limit ns: $slow_pins"

# HOLD
if { [info exists ::env(ECO_SPARE_HOLD)] && $::env(ECO_SPARE_HOLD) ne "" } {
  set hold_limit $::env(ECO_SPARE_HOLD)
  set setup_room $::env(ECO_SPARE_SETUP_ROOM)
  set hold_step $::env(ECO_SPARE_HOLD_STEP)
  set hold_pins 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if { $slack eq "" || $slack >= $hold_limit } { continue }
    incr hold_pins
    set driver_pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if { $driver_pin eq "" } {
      puts "WARNING: [get_full_name $pin] has hold slack $slack ns and is driven by a port, which no spare can help"
      continue
    }
    set short 0
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set room [get_property $load slack_max]
      if { $room ne "" && $room < $setup_room } {
        puts "WARNING: [get_full_name $pin] has hold slack $slack ns, but [get_full_name $load] on the same net has\
          only $room ns of setup slack"
        set short 1
      }
    }
    if { $short } { continue }
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    set iterm [sta::sta_to_db_pin $pin]
    # One spare in the eighth rebuild's top added 0.038 ns at the fast corner (-0.052 to -0.0137 ns at
    # g_link[0].u_sender.port_data_q[5]/D), short of the miss: a pin gets a chain of spares, one for each
    # ECO_SPARE_HOLD_STEP ns that it lacks, three at most, each spare after the first taking the one before as its
    # driver.
    set chain [expr { min(3, int(ceil(($hold_limit - $slack) / $hold_step))) }]
    set reason "[get_full_name $pin] (hold slack $slack ns, $chain spares)"
    set spare [pick_spare $driver [center [$iterm getBBox]] $reason]
    for { set k 1 } { $k < $chain && $spare ne "" } { incr k } {
      set spare [pick_spare $spare [center [$iterm getBBox]] "$reason, spare [expr { $k + 1 }]" 1]
    }
  }
  puts "register data pins under $hold_limit ns of hold slack: $hold_pins"
}

# CAPACITANCE
# The 500 outputs nearest their limit are listed, since the pick's extraction and sign-off's can differ by a
# few femtofarads.
if { [info exists ::env(ECO_SPARE_CAP_MARGIN)] && $::env(ECO_SPARE_CAP_MARGIN) ne "" } {
  set cap_margin $::env(ECO_SPARE_CAP_MARGIN)
  set near_pins 0
  set report $::env(RESULTS_DIR)/eco_spare_capacitance.rpt
  array unset cap_keys
  set scenes [sta::parse_scenes_or_all cap_keys]
  set_cmd_units -capacitance fF
  sta::redirect_file_begin $report
  sta::report_capacitance_checks NULL 500 0 0 $scenes max
  sta::redirect_file_end
  set stream [open $report r]
  set rows 0
  foreach line [split [read $stream] "\n"] {
    if { ![regexp {^(\S+)\s+([0-9.e+-]+)\s+([0-9.e+-]+)\s+(-?[0-9.e+-]+) \((VIOLATED|MET)\)} $line -> name cap_limit cap] } {
      continue
    }
    incr rows
    if { $cap < (1.0 - $cap_margin / 100.0) * $cap_limit } { continue }
    incr near_pins
    set driver_pin [get_pins -quiet $name]
    if { $driver_pin eq "" || [get_property $driver_pin direction] ne "output" } {
      puts "WARNING: $name is within $cap_margin% of its capacitance limit and is not a cell output, which no spare\
        can help"
      continue
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    if { [[[sta::sta_to_db_pin $driver_pin] getNet] getSigType] eq "CLOCK" } {
      puts "WARNING: $name is within $cap_margin% of its capacitance limit on a clock net, which is the tree's to mend"
      continue
    }
    set room [get_property $driver_pin slack_max]
    if { $room ne "" && $room < $::env(ECO_SPARE_SETUP_ROOM) } {
      puts "WARNING: $name is within $cap_margin% of its capacitance limit, but its paths have only $room ns of setup\
        slack for the spare's detour"
      continue
    }
    pick_spare $driver [center [$driver getBBox]] "$name ($cap for at most $cap_limit)"
  }
  close $stream
  if { $rows == 0 } {
    utl::error FLW 982 "no capacitance check read from $report"
  }
  puts "cell outputs within $cap_margin% of their capacitance limit or over it: $near_pins of the $rows nearest"
}

set stream [open $::env(ECO_SPARE_PICKS) w]
foreach pair $picks {
  puts $stream $pair
}
close $stream
puts "spares picked: [llength $picks]"
