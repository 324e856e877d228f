# SPARE-CELL GROUPS
# Groups stand on a grid whose points lie at most 85 um from any point between them, and a
# group is added wherever a logic cell is still farther than 100 um from one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid_pitch [expr { 120 * $dbu }]
set reach [expr { 100 * $dbu }]

# Each tie cell drives at most eight inputs, Liberty's fanout limit.
set ::spare_group {
  {sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2}
  {sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_2 sg13g2_a21oi_1}
}

proc on_row { block x y } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}

# global_connect left these dont_touch cells unconnected, so their supply pins are connected here.
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} && [$net isSpecial] } {
    set ::spare_supply([$net getSigType]) $net
  }
}

proc connect_supply { inst } {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if { $kind in {POWER GROUND} } {
      $pin connect $::spare_supply($kind)
    }
  }
}

proc add_group { block group x y } {
  set db [ord::get_db]
  lassign $::env(SPARE_TIE) tie_cell tie_port
  set offset 0
  foreach cells $::spare_group {
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "spare_${group}_tie_$offset"]
    set net [odb::dbNet_create $block "spare_${group}_tie_net_$offset"]
    [$tie findITerm $tie_port] connect $net
    connect_supply $tie
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    foreach cell $cells {
      set inst [odb::dbInst_create $block [$db findMaster $cell] "spare_${group}_[incr offset]"]
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] } {
          $pin connect $net
        }
      }
      connect_supply $inst
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
  }
}

# GRID
set groups {}
set core [$block getCoreArea]
for { set y [expr { [$core yMin] + $grid_pitch / 2 }] } { $y < [$core yMax] } { incr y $grid_pitch } {
  for { set x [expr { [$core xMin] + $grid_pitch / 2 }] } { $x < [$core xMax] } { incr x $grid_pitch } {
    if { [on_row $block $x $y] } {
      add_group $block [llength $groups] $x $y
      lappend groups [list $x $y]
    }
  }
}
set grid_groups [llength $groups]

# COVERAGE
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set covered 0
  foreach group $groups {
    if { hypot($x - [lindex $group 0], $y - [lindex $group 1]) <= $reach } {
      set covered 1
      break
    }
  }
  if { !$covered } {
    add_group $block [llength $groups] $x $y
    lappend groups [list $x $y]
  }
}
puts "Spare-cell groups: $grid_groups on the grid, [expr { [llength $groups] - $grid_groups }] added"
