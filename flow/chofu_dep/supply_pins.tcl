# SUPPLY PINS
# Each rail enters at six TopMetal2 pins, three on its northernmost strap over the partitions and three on its
# southernmost, at a sixth, a half and five sixths of the die's width. They are the feed points of the drop
# analysis. A strap in the die's margin would reach the partitions' TopMetal1 straps only through the few
# straps of the top's own in the margins and the channel, so the pins stand on straps that cross the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set die_width [[$block getDieArea] xMax]
set pin_length [expr { 20 * $dbu }]
set partitions_low [[$block getDieArea] yMax]
set partitions_high 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dep_partition" } {
    set partitions_low [expr { min($partitions_low, [[$inst getBBox] yMin]) }]
    set partitions_high [expr { max($partitions_high, [[$inst getBBox] yMax]) }]
  }
}

foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > $die_width / 2
        && [$box yMin] >= $partitions_low && [$box yMax] <= $partitions_high } {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  if { [llength $straps] < 2 } {
    utl::error FLW 960 "$name has [llength $straps] TopMetal2 straps across the partitions"
  }
  set straps [lsort -integer -index 0 $straps]
  set term [$block findBTerm $name]
  if { $term eq "NULL" } {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType $type
  $term setIoType INOUT
  $term setSpecial
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign $strap low high left right
    foreach share {1 3 5} {
      set middle [expr { $die_width * $share / 6 }]
      set middle [expr { max($left + $pin_length / 2, min($right - $pin_length / 2, $middle)) }]
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $layer [expr { $middle - $pin_length / 2 }] $low [expr { $middle + $pin_length / 2 }] $high
      $pin setPlacementStatus FIRM
      puts [format "Supply pin %s on TopMetal2 at %.3f %.3f um" $name \
        [expr { double($middle) / $dbu }] [expr { ($low + $high) / 2.0 / $dbu }]]
    }
  }
}
