# Checks on a placed database, one constraint file a session: the constraints match and cover
# every endpoint, the macros are legal and every supply pin is connected.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set misses {}

# CONSTRAINTS
tee -variable sdc_log [list read_sdc $::env(CHECK_SDC)]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $sdc_log]
foreach line $warnings {
  puts "  $line"
}
if { [llength $warnings] } {
  lappend misses "[llength $warnings] warnings while reading [file tail $::env(CHECK_SDC)]"
}

# ENDPOINTS
tee -variable setup_log {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set setup_lines [regexp -all -inline -line {^.*\S.*$} $setup_log]
foreach line [lrange $setup_lines 0 20] {
  puts "  $line"
}
if { [llength $setup_lines] } {
  lappend misses "check_setup reports [llength $setup_lines] lines"
}

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [expr { [[ord::get_db_tech] getManufacturingGrid] }]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { set inst } else { continue }
}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if { [$macro getPlacementStatus] ni {FIRM LOCKED FIXED} } {
    lappend misses "$name is [$macro getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
       [$box yMax] > [$core yMax] } {
    lappend misses "$name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend misses "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend misses "$name overlaps [$other getName]"
    }
  }
}

# SUPPLY
# Cells are not yet on their rows, so the grid is checked without them.
set loose 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if { [[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL" } {
      incr loose
      if { $loose <= 5 } {
        puts "  [$inst getName]/[[$pin getMTerm] getName] has no supply net"
      }
    }
  }
}
if { $loose } {
  lappend misses "$loose supply pins unconnected"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
      lappend misses "[$net getName]: $message"
    }
  }
}

if { [llength $misses] } {
  foreach miss $misses {
    puts "MISS  $miss"
  }
  utl::error FLW 930 "[llength $misses] placed checks failed with [file tail $::env(CHECK_SDC)]"
}
puts "Placed checks passed with [file tail $::env(CHECK_SDC)]"
