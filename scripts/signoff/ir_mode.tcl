# STATIC DROP OF ONE RAIL AT ONE MODE'S POWER
# Settings come from ir_mode.py in the environment.
proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "FAIL  ir_mode.tcl: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

read_db [setting IR_ODB]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet [setting IR_NET]]
if {$net eq "NULL"} {
  fail "no net [setting IR_NET] in [setting IR_ODB]"
}

# RESISTANCES
# The technology LEF's values, so that a set_layer_rc of the flow cannot change them.
set lef [open [setting IR_TECH_LEF]]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> per_square ohms]} {
    set found [$tech findLayer $layer]
    if {$found ne "NULL"} {
      $found setResistance $ohms
      puts "OHMS $layer $ohms"
    }
    set layer ""
  }
}
close $lef

# SUPPLY VOLTAGES
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage [setting IR_VOLTS] }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# INSTANCE POWER
set watts [dict create]
set table [open [setting IR_POWER]]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] == 2} {
    dict set watts [lindex $fields 0] [lindex $fields 1]
  }
}
close $table
# A cell with a signal pin that the table lacks would draw nothing, so each one is counted.
set matched 0
set missing {}
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
    incr matched
  } else {
    set kinds [lmap term [[$inst getMaster] getMTerms] {$term getSigType}]
    if {[llength [lsearch -all -inline -not -regexp $kinds {POWER|GROUND}]] > 0} {
      lappend missing $name
    }
  }
}
puts "MATCHED $matched of [dict size $watts] instances, [format %.6e $total] W"
puts "UNMATCHED [llength $missing] [lrange $missing 0 4]"

# SOURCES
# Given sources replace the net's pins, which stay in the grid as plain wires. Without any, the solver feeds
# the net over its own pins.
set sources [setting IR_SOURCES]
if {$sources ne ""} {
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
  }
  set pin [odb::dbBPin_create $port]
  set units [$tech getDbUnitsPerMicron]
  foreach source $sources {
    lassign $source layer x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    puts "SOURCE $layer $x0 $y0 $x1 $y1"
  }
  $pin setPlacementStatus FIRM
}

analyze_power_grid -net [setting IR_NET] -voltage_file [setting IR_VOLTAGE_FILE] -enable_em \
  -em_outfile [setting IR_CURRENT_FILE]
puts "DONE"
