# SCAN STITCHING BY LOCATION
# The top's flops form four chains on scan_in[19:16] and scan_out[19:16]: chain 19 holds the evt_clk domain,
# chains 16 to 18 the clk domain (cfg_clk included) cut into three vertical stripes of equal flop counts.
# Each chain snakes through its flops row by row from south to north. The clock gates keep the test enables
# that the RTL gave them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# A chain that ended on a synchronizer's first stage would carry its metastability to the port.
set first_stage_pattern {*sync_meta*}

proc top_scan_pin { inst name } {
  set pin [$inst findITerm $name]
  if { $pin eq "NULL" } {
    utl::error FLW 950 "[$inst getName] has no pin $name"
  }
  return $pin
}

# The clock port behind a register's clock pin, through clock gates, buffers and inverters.
proc top_clock_port { pin } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$pin getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach term [$net getBTerms] {
      if { [$term getIoType] eq "INPUT" } {
        return [$term getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set pin ""
    foreach input {CLK A} {
      if { [$driver findITerm $input] ne "NULL" } {
        set pin [$driver findITerm $input]
        break
      }
    }
    if { $pin eq "" } {
      return ""
    }
  }
  return ""
}

# SCAN FLOPS BY DOMAIN
set domain_flops [dict create clk {} evt_clk {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL" } {
    continue
  }
  set port [top_clock_port [top_scan_pin $inst CLK]]
  if { ![dict exists $domain_flops $port] } {
    utl::error FLW 951 "[$inst getName] is clocked from '$port', neither clk nor evt_clk"
  }
  set box [$inst getBBox]
  dict lappend domain_flops $port [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set core_flops [lsort -integer -index 1 [dict get $domain_flops clk]]
set core_count [llength $core_flops]
set chains [dict create 19 [dict get $domain_flops evt_clk]]
for { set stripe 0 } { $stripe < 3 } { incr stripe } {
  dict set chains [expr { 16 + $stripe }] [lrange $core_flops [expr { $stripe * $core_count / 3 }] \
    [expr { ($stripe + 1) * $core_count / 3 - 1 }]]
}

# CHAINS
set row_pitch [expr { 4 * 3.78 * $dbu }]
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set ordered {}
  foreach flop [dict get $chains $chain] {
    lassign $flop inst x y
    set row [expr { int($y / $row_pitch) }]
    lappend ordered [list $inst [expr { $row % 2 ? -$x : $x }] $row]
  }
  if { ![llength $ordered] } {
    utl::error FLW 952 "chain $chain has no flops"
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 2 $ordered]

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
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach item $ordered {
    set inst [lindex $item 0]
    foreach {name net} [list SCD $previous SCE $scan_enable] {
      set pin [top_scan_pin $inst $name]
      $pin disconnect
      $pin connect $net
    }
    set q [top_scan_pin $inst Q]
    set previous [$q getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  # The RTL ties each of these scan outputs low; the port now takes the chain's last flop, and a tie or buffer
  # left without loads goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set dead_net [$port getNet]
  $port disconnect
  $port connect $previous
  while { $dead_net ne "NULL" && [llength [$dead_net getBTerms]] == 0 } {
    set driver ""
    set loads 0
    foreach pin [$dead_net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq ""
      || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]
      && ![string match {sg13g2_tie*} [[$driver getMaster] getName]] } {
      break
    }
    set input [$driver findITerm A]
    set next_net [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dead_net
    set dead_net $next_net
  }
  lappend lengths "$chain:[llength $ordered]"
}
puts "Top scan chains (chain:flops): $lengths"
