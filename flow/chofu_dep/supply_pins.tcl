# SUPPLY ENTRY
# Each rail enters at six TopMetal2 feeds, three from the south edge and three from the north, one pair of VDD
# and VSS feeds beside each sixth, half and five sixths of the die's width. A feed runs from the die edge to its
# rail's outermost strap over the partitions, and its whole length is the block pin. TopMetal2 is the kit's top
# metal, so the chip can only reach a pin on that layer from the die edge: the margin straps between the
# partitions and the edges are taken out, and the other rail's strap that a feed crosses is cut around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set die [$block getDieArea]
set die_width [$die xMax]
set feed_width [expr { round($::env(SUPPLY_FEED_WIDTH) * $dbu) }]
set clearance [expr { round($::env(SUPPLY_FEED_CLEARANCE) * $dbu) }]
set pair_offset [expr { round($::env(SUPPLY_FEED_PAIR_OFFSET) * $dbu) }]

set partitions_low [$die yMax]
set partitions_high 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dep_partition" } {
    set partitions_low [expr { min($partitions_low, [[$inst getBBox] yMin]) }]
    set partitions_high [expr { max($partitions_high, [[$inst getBBox] yMax]) }]
  }
}

proc via_top_layer { box } {
  set via [$box getBlockVia]
  if { $via eq "NULL" } {
    set via [$box getTechVia]
  }
  return [[$via getTopLayer] getName]
}

proc overlaps { box x1 y1 x2 y2 } {
  expr { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 }
}

# MARGIN STRAPS
# A strap between a partition row and the die edge reaches the partitions only through the top's TopMetal1 in
# the margins and the channel, so it carries little current, and it would stand between every feed and its edge.
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set margins {}
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer
           && ([$box yMax] <= $partitions_low || [$box yMin] >= $partitions_high) } {
        lappend margins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    foreach box [$swire getWires] {
      if { [$box isVia] && [via_top_layer $box] eq "TopMetal2" } {
        foreach margin $margins {
          if { [overlaps $box {*}$margin] } {
            odb::dbSBox_destroy $box
            break
          }
        }
      }
    }
  }
}
puts "Supply entry: $removed TopMetal2 margin straps removed"

# FEEDS AND PINS
# The feed ends on the far side of its rail's outermost strap over the partitions. On the south edge VSS has the
# outer strap, so only the VDD feeds cross a strap of the other rail; on the north edge the same holds.
proc rail_straps { block name layer low high } {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] >= $low && [$box yMax] <= $high } {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  return [lsort -integer -index 0 -unique $straps]
}

set feeds {}
foreach {name type side} {VDD POWER -1 VSS GROUND 1} {
  set straps [rail_straps $block $name $layer $partitions_low $partitions_high]
  if { [llength $straps] < 2 } {
    utl::error FLW 960 "$name has [llength $straps] TopMetal2 straps across the partitions"
  }
  foreach share {1 3 5} {
    set middle [expr { $die_width * $share / 6 + $side * $pair_offset }]
    set x1 [expr { $middle - $feed_width / 2 }]
    set x2 [expr { $middle + $feed_width / 2 }]
    lappend feeds [list $name $type south $x1 [$die yMin] $x2 [lindex $straps 0 1]]
    lappend feeds [list $name $type north $x1 [lindex $straps end 0] $x2 [$die yMax]]
  }
}

foreach feed $feeds {
  lassign $feed name type edge x1 y1 x2 y2
  set other [expr { $name eq "VDD" ? "VSS" : "VDD" }]
  set cut_low [expr { $x1 - $clearance }]
  set cut_high [expr { $x2 + $clearance }]
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if { ![overlaps $box $cut_low $y1 $cut_high $y2] } {
        continue
      }
      if { [$box isVia] } {
        if { [via_top_layer $box] eq "TopMetal2" } {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if { [$box getTechLayer] ne $layer } {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] left low right high shape
      odb::dbSBox_destroy $box
      if { $left < $cut_low } {
        odb::dbSBox_create $swire $layer $left $low $cut_low $high $shape
      }
      if { $right > $cut_high } {
        odb::dbSBox_create $swire $layer $cut_high $low $right $high $shape
      }
      puts [format "Supply entry: %s strap at y %.2f cut from x %.2f to %.2f for the %s feed" $other \
        [expr { double($low) / $dbu }] [expr { double($cut_low) / $dbu }] [expr { double($cut_high) / $dbu }] $name]
    }
  }

  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE

  set term [$block findBTerm $name]
  if { $term eq "NULL" } {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType $type
  $term setIoType INOUT
  $term setSpecial
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  puts [format "Supply pin %s %s on TopMetal2, x %.2f to %.2f, y %.2f to %.2f um" $name $edge \
    [expr { double($x1) / $dbu }] [expr { double($x2) / $dbu }] [expr { double($y1) / $dbu }] \
    [expr { double($y2) / $dbu }]]
}
