# SPARE-CELL COVERAGE AFTER REPAIR
# Repair and the clock tree add buffers after the spare grid was laid out at global placement, some of them
# more than 100 um from every group. A group like the grid's (its tie cell first, inputs tied, dont_touch) is
# added at each such cell; the caller legalises.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 100 * $dbu }]
set spare_cells {
  {sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2}
  {sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_2 sg13g2_a21oi_1}
}
lassign $::env(SPARE_TIE) tie_cell tie_port

# EXISTING GROUPS
set groups {}
set next_group 0
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_tie_0$} [$inst getName] -> index] } {
    set box [$inst getBBox]
    lappend groups [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set next_group [expr { max($next_group, $index + 1) }]
  }
}
if { ![llength $groups] } {
  utl::error FLW 970 "no spare-cell groups in the design"
}
set supply(POWER) [$block findNet VDD]
set supply(GROUND) [$block findNet VSS]

# UNCOVERED CELLS
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]
    || [string match sg13g2_antenna* [$master getName]] } {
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
  if { $covered } {
    continue
  }

  set group $next_group
  incr next_group
  set offset 0
  foreach cells $spare_cells {
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "spare_${group}_tie_$offset"]
    set net [odb::dbNet_create $block "spare_${group}_tie_net_$offset"]
    [$tie findITerm $tie_port] connect $net
    set members [list $tie]
    foreach cell $cells {
      set spare [odb::dbInst_create $block [$db findMaster $cell] "spare_${group}_[incr offset]"]
      foreach pin [$spare getITerms] {
        if { [$pin isInputSignal] } {
          $pin connect $net
        }
      }
      lappend members $spare
    }
    foreach member $members {
      foreach pin [$member getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if { $kind in {POWER GROUND} } {
          $pin connect $supply($kind)
        }
      }
      $member setLocation $x $y
      $member setPlacementStatus PLACED
      $member setDoNotTouch 1
    }
  }
  lappend groups [list $x $y]
  incr added
}
puts "Spare-cell groups after repair: $added added, [llength $groups] in all"
