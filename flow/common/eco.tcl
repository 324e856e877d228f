source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# PASS
# ECO_INPUT and ECO_OUTPUT name the databases of one pass. ECO_REROUTE is full, or later, which leaves the
# routing to the next pass.
set eco_pass $::env(ECO_PASS)
set reroute $::env(ECO_REROUTE)

# CONSTRAINTS
# A one-corner pass reads the flow's constraints alone. The tree stage's SDC carries the exceptions that only a
# two-corner session needs (hold between cfg_clk and clk at the top), and with them no pass repaired those paths.
if { [llength $::env(CORNERS)] == 1 } {
  set ::clock_tree_built 1
  set stream [open $::env(RESULTS_DIR)/${eco_pass}.sdc w]
  puts $stream "source $::env(FLOW_SDC)"
  close $stream
  load_design $::env(ECO_INPUT) ${eco_pass}.sdc
} else {
  load_design $::env(ECO_INPUT) 5_route.sdc
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_propagated_clock [all_clocks]
if { [info exists ::env(ECO_CONSTRAINTS_TCL)] && [llength $::env(CORNERS)] > 1 } {
  source $::env(ECO_CONSTRAINTS_TCL)
}
if { [info exists ::env(ECO_ONE_CORNER_TCL)] && [llength $::env(CORNERS)] == 1 } {
  source $::env(ECO_ONE_CORNER_TCL)
}
if { [info exists ::env(ECO_MAX_CAPACITANCE)] } {
  set_max_capacitance $::env(ECO_MAX_CAPACITANCE) [current_design]
}

# EXTRACTION
# The kit's OpenRCX rules with sign-off's via resistances, and wire capacitance scaled by 1.12 at the slow
# corner and 0.88 at the fast one as in sign-off's extraction. The database keeps its own via values afterwards.
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set kept_ohms {}
foreach {layer ohms} $via_ohms {
  lappend kept_ohms $layer [[$tech findLayer $layer] getResistance]
  [$tech findLayer $layer] setResistance $ohms
}
proc extract_eco {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set corner_spef [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $corner_spef
    if { [catch {exec grep -q "^\\*C_UNIT $scale PF" $corner_spef}] } {
      error "no capacitance unit to scale in $spef"
    }
    read_spef -corner $corner $corner_spef
  }
}
extract_eco $::env(RESULTS_DIR)/5_route_${eco_pass}_before.spef

proc report_eco {stage} {
  set report $::env(REPORTS_DIR)/eco_${::eco_pass}_$stage.rpt
  set stream [open $report w]
  foreach {corner kind} {slow max slow min fast max fast min} {
    if { $corner ni $::env(CORNERS) } { continue }
    set scene [sta::find_scene $corner]
    puts $stream [format "%s %s: worst slack %.4f ns, total negative slack %.4f ns" $corner $kind \
      [expr { 1e9 * [sta::worst_slack_scene $scene $kind] }] \
      [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene $kind] }]]
  }
  close $stream
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay min -group_path_count 10 -format end >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [exec cat $report]
}
report_eco before

remove_fillers

# PORT BUFFERS
# Scan ports were joined to their chains after the flow buffered the ports, so some meet a flop directly.
set port_buffer sg13g2_buf_2
set buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports } { continue }
  set masters {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master getType] ne "CORE_ANTENNACELL" } {
      lappend masters [$master getName]
    }
  }
  if { [llength $masters] == 0 } { continue }
  if { [llength $masters] == 1 && [regexp {^sg13g2_(buf|dlygate)} [lindex $masters 0]] } { continue }
  # The port keeps its net, whose name the written netlist gives the port, and the cells other than the
  # diodes move to the buffer's side.
  set name eco_port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  if { [$block findInst $name] ne "NULL" } {
    set name eco_${eco_pass}_port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  }
  set inst [odb::dbInst_create $block $buffer_master $name]
  set inner_net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      $iterm disconnect
      $iterm connect $inner_net
    }
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner_net
  } else {
    [$inst findITerm A] connect $inner_net
    [$inst findITerm X] connect $net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - 10000) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - 10000) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_buffers
  puts "Port buffer $name on [$bterm getName]"
}
puts "Port buffers inserted: $port_buffers"

# CLOCK BUFFERS
# The tree builder left a buffer driving 16 branches of a gated clock, over the fanout limit of 8. Such a buffer
# gets a twin on its input net, which takes the loads east of the median.
set clock_twins 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] <= 8 } { continue }
  set inst [$driver getInst]
  if { ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
    puts "Clock net [$net getName] keeps [llength $loads] loads: its driver is no buffer"
    continue
  }
  set loads [lsort -integer -index 1 [lmap iterm $loads { list $iterm [[[$iterm getInst] getBBox] xMin] }]]
  set moved [lrange $loads [expr { [llength $loads] / 2 }] end]
  set name [$inst getName]_twin
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    set iterm [lindex $load 0]
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]
  $twin setPlacementStatus PLACED
  incr clock_twins
  puts "Clock buffer $name takes [llength $moved] of [llength $loads] loads of [$net getName]"
}
puts "Clock buffer twins: $clock_twins"

# CLOCK SINKS FAR FROM THEIR BUFFER
# A register's clock pin ECO_CLOCK_REACH um or more from the buffer that drives it gets a buffer halfway,
# since the wire alone broke the clock slew limit (a configuration register at the top's west edge).
if { [info exists ::env(ECO_CLOCK_REACH)] } {
  set reach [expr { $::env(ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron] }]
  set reach_buffers 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { continue }
    set source [[$driver getInst] getBBox]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      # Antenna diodes stay on the net whose gates they guard; a buffer gives them nothing to do.
      if { ![$iterm isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"
           || [regexp {_(buf|inv|[a-z]*gcp)_} [$master getName]] } {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set dx [expr { [$box xMin] - [$source xMin] }]
      set dy [expr { [$box yMin] - [$source yMin] }]
      if { abs($dx) + abs($dy) < $reach } { continue }
      set name clock_reach_${eco_pass}_[incr reach_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
      set buffer_net [odb::dbNet_create $block ${name}_net]
      $buffer_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $buffer_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffer_net
      $buffer setLocation [expr { [$source xMin] + $dx / 2 }] [expr { [$source yMin] + $dy / 2 }]
      $buffer setPlacementStatus PLACED
      puts "Clock buffer $name for [[$iterm getInst] getName], [expr { (abs($dx) + abs($dy)) / [$block getDbUnitsPerMicron] }] um from [[$driver getInst] getName]"
    }
  }
  puts "Clock buffers for far sinks: $reach_buffers"
}

# REPAIRS
# Slew, capacitance and fanout (with the cells' fanout limit of 8, which the flow does not set), the macro
# pins' slew, then setup and hold. The margins cover the gap to sign-off's extraction at each corner alone.
# Some SRAM data pins stay over their limit after repair_design: each such pin's driver is upsized, or where
# no stronger cell exists a buffer is placed at the pin.
proc stronger_master {name} {
  if { ![regexp {^(.*_)([0-9]+)$} $name -> stem drive] } { return "" }
  foreach candidate {2 4 8} {
    if { $candidate > $drive && [[ord::get_db] findMaster $stem$candidate] ne "NULL" } {
      return $stem$candidate
    }
  }
  return ""
}

# An SRAM input whose driver stands REACH um or more away gets a driver of strength 4 at least, whatever the
# estimate reads: the global-route estimate leaves out the coupling to neighbouring wires, which on such a long net
# can be most of its load (see repair_eco).
proc strengthen_far_drivers {reach_um} {
  set block [ord::get_db_block]
  set reach [expr { $reach_um * [$block getDbUnitsPerMicron] }]
  set strengthened 0
  foreach inst [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } { continue }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } { continue }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
      if { $driver eq "" } { continue }
      set cell [get_cells -of_objects $driver]
      set box [[sta::sta_to_db_inst $cell] getBBox]
      set pin_box [$iterm getBBox]
      set distance [expr { abs(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2)
                           + abs(([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2) }]
      if { $distance < $reach } { continue }
      set master [get_property $cell ref_name]
      while { [regexp {_([0-9]+)$} $master -> drive] && $drive < 4 } {
        set master [stronger_master $master]
        if { $master eq "" } { break }
        replace_cell $cell $master
        incr strengthened
        puts [format "Upsized %s to %s for %s, %.0f um away" [get_full_name $cell] $master [get_full_name $pin] \
          [expr { $distance / double([$block getDbUnitsPerMicron]) }]]
      }
    }
  }
  puts "Drivers of far SRAM inputs upsized: $strengthened steps"
}

set ::pin_buffers 0
proc repair_macro_pins {allow_buffers macro_slew} {
  set slow_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } { continue }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } { continue }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if { [get_property $pin slew_max] > $macro_slew } {
        lappend slow_pins $pin $iterm
      }
    }
  }
  foreach {pin iterm} $slow_pins {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    set cell [get_cells -of_objects $driver]
    # A driver of several slow pins is upsized only as far as the pin at hand still needs.
    set master [stronger_master [get_property $cell ref_name]]
    while { $master ne "" && [get_property $pin slew_max] > $macro_slew } {
      replace_cell $cell $master
      puts "Upsized [get_full_name $cell] to $master for [get_full_name $pin]"
      set master [stronger_master $master]
    }
    if { $allow_buffers && [get_property $pin slew_max] > $macro_slew } {
      # insert_buffer crashed here in the top's hierarchy (a signal 11 while naming the cell), so the buffer is
      # made in the database.
      set block [ord::get_db_block]
      set name eco_${::eco_pass}_pin_buffer_[incr ::pin_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
      set pin_net [odb::dbNet_create $block ${name}_net]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      set box [$iterm getBBox]
      $buffer setLocation [$box xMin] [expr { [$box yMin] - 5 * [$block getDbUnitsPerMicron] }]
      $buffer setPlacementStatus PLACED
      puts "Buffered [get_full_name $pin]"
    }
  }
}

# SRAM OUTPUTS FAR FROM THEIR LOADS
# An SRAM output may drive 64 fF. The repairs run on global-route estimates, and after the last route one
# image-buffer output whose net ran 205 um to its register read 65.5 fF at sign-off (second rebuild, 58431c7).
# Where ECO_MACRO_OUTPUT_REACH is set, an SRAM output whose net spans that many um or more gets a buffer
# beside the pin, which then drives the wire.
proc buffer_macro_outputs {} {
  if { ![info exists ::env(ECO_MACRO_OUTPUT_REACH)] } { return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $::env(ECO_MACRO_OUTPUT_REACH) * $dbu }]
  set buffered 0
  foreach inst [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } { continue }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set span 0
      foreach other [$net getITerms] {
        if { $other eq $iterm } { continue }
        lassign [$other getAvgXY] other_found other_x other_y
        set span [expr { max($span, abs($other_x - $x) + abs($other_y - $y)) }]
      }
      if { $span < $reach } { continue }
      set name eco_${::eco_pass}_out_buffer_[incr ::out_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
      set pin_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
      # Beside the pin, outside the macro's edge that carries it.
      set box [$iterm getBBox]
      set macro [$inst getBBox]
      if { [$box yMin] > ([$macro yMin] + [$macro yMax]) / 2 } {
        set buffer_y [expr { [$macro yMax] + 5 * $dbu }]
      } else {
        set buffer_y [expr { [$macro yMin] - 10 * $dbu }]
      }
      $buffer setLocation [$box xMin] $buffer_y
      $buffer setPlacementStatus PLACED
      incr buffered
      puts "Buffered [$inst getName]/[[$iterm getMTerm] getName], [expr { $span / $dbu }] um from its farthest load"
    }
  }
  puts "SRAM output buffers: $buffered"
}

# MACRO_SLEW is the slew (ns) that SRAM inputs are repaired to, against sign-off's 0.5952 ns: 0.5 on the
# extraction, and 0.3 on the global-route estimate, which leaves out the coupling to neighbouring wires. In the
# eighth rebuild's partition g_bank[2] A_BIST_DIN[60] and [61], driven by a buf_1 240 um away, read 0.377 ns on a
# fresh global route of the final database and 0.69 ns in the ECO's extraction after detailed routing (sign-off
# 0.6886 ns): of the net's 66.3 fF, 45 fF were coupling, 31 fF of it to two wires running beside it. A_DIN[10]
# read 0.354 and 0.60 ns. At 0.3 ns the ECO still left wire9933 as it was, so every SRAM input whose driver
# stands 100 um or more away also gets a driver of strength 4 at least (strengthen_far_drivers).
proc repair_eco {setup_margin allow_buffers macro_slew} {
  set_max_fanout 8 [current_design]
  if { $allow_buffers } {
    buffer_macro_outputs
  }
  repair_design -slew_margin 15 -cap_margin 10 -verbose
  strengthen_far_drivers 100
  repair_macro_pins $allow_buffers $macro_slew
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.06 -setup_margin 0.05 -verbose
}

repair_eco 0.1 1 0.5
report_eco repaired
if { [info exists ::env(ECO_SPARE_TCL)] } {
  source $::env(ECO_SPARE_TCL)
}

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell may move a little, so that a new one finds a site near its place; every net is routed again.
detailed_placement
check_placement -verbose

# ROUTING
# A pass that leaves routing to the next one writes its edits and stops. The router, in a new session, takes
# kept wires as blockages and stopped on wires it had written itself (DRT-1010), so every signal wire is removed
# and both routers run as in the flow.
if { $reroute eq "later" } {
  foreach {layer ohms} $kept_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
source $::env(ECO_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# REPAIRS AT GLOBAL ROUTE
# As in the flow, the new routes are estimated and repaired again, since routing every net anew moves some
# paths by tenths of a nanosecond. Before the top's fitted wire values the estimate read about 0.07 ns better
# than sign-off, hence the larger setup margin; with them it read 0.28 ns worse on the top (second rebuild,
# base2: +0.176 ns against sign-off's +0.460 ns). SRAM pins are only upsized here: the global router crashed on a pin buffer made in the
# database at this point (signal 11 in addDirtyNet, run top6).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_eco routed
repair_eco 0.15 0 0.3
global_route -start_incremental
# BLOCK-PIN DIODES AFTER THE LAST REPAIR
# Where ECO_EDGE_DIODES_TCL is set (both levels, flow/common/block_diodes.tcl), the repairs above are the last that
# add gates, so every hardened-block pin that they left without a diode gets one here. Each gate's diode that lies
# more than 2 um from its spot against the gate's edge nearer to the guarded pin moves there first, and new ones go
# there too (block_diode_gate_spot). Detailed placement below legalizes them.
if { [info exists ::env(ECO_EDGE_DIODES_TCL)] } {
  source $::env(ECO_EDGE_DIODES_TCL)
  puts "Gate diodes moved to their pins: [block_diode_to_pins 2]"
  block_diode_report "Block-pin diodes after the last repair"
  puts "Block-pin diodes added: [block_diode_repair pin]"
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
estimate_parasitics -global_routing
report_eco rerouted
# ANTENNAS BEFORE DETAILED ROUTING
# Where ECO_GRT_ANTENNA_MARGIN is set, diodes go in on the global routes, with that margin on every ratio, so
# that fewer nets are left to the rounds after detailed routing, whose diodes can land far from their gates.
if { [info exists ::env(ECO_GRT_ANTENNA_MARGIN)] } {
  repair_antennas -ratio_margin $::env(ECO_GRT_ANTENNA_MARGIN)
}
source $::env(PRE_DETAIL_ROUTE_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
# Antenna repair legalizes each diode to the nearest free site, and where decap filled the rows around the
# gate that was 50 to 90 um away, where it guards nothing: in the rebuild at 58431c7 one net of the top
# (ratio 302 on Metal2 against 200) kept its fault through three rounds. Before each round the decap and
# filler cells within 10 um of every pin of a failing net are taken out; the final fill closes the
# gaps that no diode takes.
proc clear_diode_room { report reach_um } {
  set block [ord::get_db_block]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  set stream [open $report r]
  set gates {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)/\S+\s+\(} $line -> name] } {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        utl::error FLW 941 "antenna report names $name, which the database does not hold"
      }
      lappend gates $inst
    }
  }
  close $stream
  set windows [lmap inst [lsort -unique $gates] {
    set box [$inst getBBox]
    list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]
  }]
  set removed 0
  foreach inst [$block getInsts] {
    if { ![regexp {^sg13g2_(decap|fill)_} [[$inst getMaster] getName]] } { continue }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "Antenna room: $removed decap and filler cells taken out around [llength $windows] pins"
}

set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  set report $::env(REPORTS_DIR)/eco_antennas_${eco_pass}_round$antenna_rounds.log
  check_antennas -report_file $report
  clear_diode_room $report 10
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { [info exists ::env(ECO_EDGE_DIODES_TCL)] && [block_diode_report "Block-pin diodes after routing"] } {
  utl::error FLW 942 "hardened-block pins without a diode after the ECO"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# extract_parasitics drops the router's patches from the wires, which then break the minimum-area rules, so
# the database is written before the last extraction.
foreach {layer ohms} $kept_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
foreach {layer ohms} $via_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
extract_eco $::env(RESULTS_DIR)/5_route_${eco_pass}_after.spef
report_eco after
