# SCAN STITCHING BY LOCATION
# The band is cut into as many vertical stripes as there are chains, with equal flop counts. Each
# chain runs north through the west half of its stripe and back south through the east half, so
# that both its ends lie near the pins; within a half it snakes row by row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set scan_enable [[$block findBTerm scan_en] getNet]

# A chain that ended on a synchronizer's first stage would carry its metastability to the port.
set first_stage_pattern {*sync_meta*}

proc scan_pin { inst name } {
  set pin [$inst findITerm $name]
  if { $pin eq "NULL" } {
    utl::error FLW 920 "[$inst getName] has no pin $name"
  }
  return $pin
}

proc output_net { block inst } {
  set pin [scan_pin $inst Q]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Flops of one half in row order, alternating in x; direction 1 runs north, -1 south.
proc snake { flops row_pitch direction } {
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr { $direction * int($y / $row_pitch) }]
    lappend ordered [list $inst [expr { $row % 2 ? -$x : $x }] $row]
  }
  set ordered [lsort -integer -index 1 $ordered]
  return [lsort -integer -index 2 $ordered]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" } {
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 921 "$count scan flops for $chains chains"
}

# CLOCK GATES
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm GCLK] ne "NULL" } {
    set pin [scan_pin $inst SCE]
    if { [$pin getNet] ne $scan_enable } {
      $pin disconnect
      $pin connect $scan_enable
    }
  }
}

# CHAINS
set row_pitch [expr { 4 * 3.78 * $dbu }]
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set stripe [lrange $flops [expr { $chain * $count / $chains }] \
    [expr { ($chain + 1) * $count / $chains - 1 }]]
  set half [expr { [llength $stripe] / 2 }]
  set ordered [concat [snake [lrange $stripe 0 [expr { $half - 1 }]] $row_pitch 1] \
    [snake [lrange $stripe $half end] $row_pitch -1]]

  # Move a synchronizer's first stage away from the chain's end.
  set last [expr { [llength $ordered] - 1 }]
  for { set index $last } { $index > 0 } { incr index -1 } {
    if { ![string match $first_stage_pattern [[lindex $ordered $index 0] getName]] } {
      break
    }
  }
  if { $index != $last } {
    set ordered [concat [lrange $ordered 0 [expr { $index - 1 }]] \
      [lrange $ordered [expr { $index + 1 }] end] [list [lindex $ordered $index]]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach item $ordered {
    set inst [lindex $item 0]
    foreach {name net} [list SCD $previous SCE $scan_enable] {
      set pin [scan_pin $inst $name]
      $pin disconnect
      $pin connect $net
    }
    set previous [output_net $block $inst]
  }

  # The RTL ties each scan output low; the port now takes the chain's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if { $tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1 } {
    foreach pin [$tie_net getITerms] {
      if { [[[$pin getInst] getMaster] getName] in $::env(TIE_MASTERS) } {
        odb::dbInst_destroy [$pin getInst]
      }
    }
    odb::dbNet_destroy $tie_net
  }
  lappend lengths [llength $ordered]
}
puts "Scan chains: [llength $lengths], lengths $lengths"
