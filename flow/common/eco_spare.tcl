# ECO WITH SPARE CELLS ON THE ROUTED DATABASE
# A placed spare buffer is put in front of a weak driver: the driver then drives only the spare, and the spare
# drives the driver's old net. No cell moves and none is added, so only wires change, except where a swap's new
# route breaks the antenna rule: that net gets a diode (section Antennas below).
#   ECO_INPUT, ECO_OUTPUT: databases in RESULTS_DIR
#   ECO_SPARE_SWAPS: pairs of driver instance and spare instance, the spare a buffer whose output is free
# Every net whose pins change loses its wires and is routed again by incremental global routing and detailed
# routing. The stage stops on an antenna fault left after its antenna rounds or on a routing marker.
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]

proc eco_error {message} {
  utl::error FLW 980 $message
}

proc output_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { lappend found $iterm }
  }
  if { [llength $found] != 1 } {
    eco_error "[$inst getName] has [llength $found] signal outputs, not one"
  }
  return [lindex $found 0]
}

proc destroy_wire {net} {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set count 0
foreach {driver_name spare_name} $::env(ECO_SPARE_SWAPS) {
  set driver [$block findInst $driver_name]
  set spare [$block findInst $spare_name]
  if { $driver eq "NULL" || $spare eq "NULL" } {
    eco_error "no instance $driver_name or $spare_name"
  }
  if { ![string match spare_* [$spare getName]] } {
    eco_error "$spare_name is not a spare cell"
  }
  set driver_out [output_iterm $driver]
  set spare_out [output_iterm $spare]
  set net [$driver_out getNet]
  if { $net eq "NULL" || [$spare_out getNet] ne "NULL" } {
    eco_error "$driver_name drives no net, or the output of $spare_name is in use"
  }
  set spare_in {}
  foreach iterm [$spare getITerms] {
    if { [$iterm isInputSignal] } { lappend spare_in $iterm }
  }
  if { [llength $spare_in] != 1 } {
    eco_error "$spare_name is not a buffer ([llength $spare_in] inputs)"
  }
  set spare_in [lindex $spare_in 0]
  set tie_net [$spare_in getNet]

  $spare setDoNotTouch 0
  set inner [odb::dbNet_create $block eco_spare_[incr count]_net]
  foreach changed [list $net $tie_net] {
    destroy_wire $changed
  }
  $spare_in disconnect
  $driver_out disconnect
  $driver_out connect $inner
  $spare_in connect $inner
  $spare_out connect $net
  $spare setDoNotTouch 1
  lassign [$driver_out getAvgXY] found dx dy
  lassign [$spare_out getAvgXY] found sx sy
  set dbu [$block getDbUnitsPerMicron]
  puts "ECO: $spare_name ([[$spare getMaster] getName]) now drives [$net getName] for $driver_name,\
    [expr { (abs($sx - $dx) + abs($sy - $dy)) / $dbu }] um away"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_spare.rpt
# A swap adds no diode, so it must leave every hardened-block pin with its own (flow/common/block_diodes.tcl).
if { [info exists ::env(ECO_EDGE_DIODES_TCL)] } {
  source $::env(ECO_EDGE_DIODES_TCL)
  if { [block_diode_report "Block-pin diodes after the swaps"] } {
    eco_error "hardened-block pins without a diode after the spare-cell ECO"
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_spare.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# A swap's new wires can break the antenna rule where the spare joins its net only on a higher metal than a long
# run to a gate: in the eighth rebuild's first top spare-cell ECO the net that spare_81_6 took over (net11836)
# read 822 on Metal3 against 200, and jumpers on its global route (repair_antennas -jumper_only) left it and one
# more net over the limit after detailed routing. Such a net gets a diode as in the ECO's antenna rounds: the
# decap and filler cells within 10 um of its gates are taken out, the diode goes in, the net loses its wires and
# is routed again, up to three rounds, and the fillers are placed again. Only then does the stage add a cell. It stops if a
# violation is left.
proc clear_spare_diode_room { report reach_um } {
  set block [ord::get_db_block]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  set stream [open $report r]
  set gates {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)/\S+\s+\(} $line -> name] } {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        eco_error "antenna report names $name, which the database does not hold"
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
  puts "ECO: antenna room: $removed decap and filler cells taken out around [llength $windows] pins"
}
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  set report $::env(REPORTS_DIR)/eco_spare_antennas_round$antenna_rounds.log
  check_antennas -report_file $report
  clear_spare_diode_room $report 10
  repair_antennas
  # The failing nets lose their wires and are routed anew with their diode: kept, a net's long run stays, and the
  # router joins the diode to it where it likes (on Metal4 for net9763 of the eighth rebuild, whose Metal3 run to
  # g_link[0].u_link.psum_spine_q[3]/D read 770.87 through three rounds).
  set stream [open $report r]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^Net:\s+(\S+)} $line -> name] && [$block findNet $name] ne "NULL" } {
      destroy_wire [$block findNet $name]
      puts "ECO: $name routed anew with its diode"
    }
  }
  close $stream
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_spare_antennas.log
if { [check_antennas] } {
  eco_error "antenna violations after the spare-cell ECO"
}
if { $antenna_rounds } {
  puts "ECO: $antenna_rounds antenna rounds"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
set stream [open $::env(REPORTS_DIR)/5_route_drc_eco_spare.rpt r]
set markers [regexp -all {violation type} [read $stream]]
close $stream
puts "ECO: detailed routing left $markers markers"
if { $markers != 0 } {
  eco_error "detailed routing left $markers markers"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
