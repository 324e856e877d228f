# SPARE-CELL COVERAGE AFTER REPAIR
# Repair and the clock tree add buffers after the spare grid was laid out at global placement, some of them
# more than 100 um from every group. A group like the grid's (its tie cell first, inputs tied, dont_touch) is
# added at each such cell; the caller legalises.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 100 * $dbu }]
set ::spare_cells {
  {sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2}
  {sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_2 sg13g2_a21oi_1}
}
lassign $::env(SPARE_TIE) tie_cell tie_port

# EXISTING GROUPS
set ::spare_groups {}
set ::spare_next_group 0
foreach inst [$block getInsts] {
  if { [regexp {^spare_(\d+)_tie_0$} [$inst getName] -> index] } {
    set box [$inst getBBox]
    lappend ::spare_groups [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set ::spare_next_group [expr { max($::spare_next_group, $index + 1) }]
  }
}
if { ![llength $::spare_groups] } {
  utl::error FLW 970 "no spare-cell groups in the design"
}
set ::spare_supply(POWER) [$block findNet VDD]
set ::spare_supply(GROUND) [$block findNet VSS]

proc add_spare_group { block x y } {
  set db [ord::get_db]
  lassign $::env(SPARE_TIE) tie_cell tie_port
  set group $::spare_next_group
  incr ::spare_next_group
  set offset 0
  foreach cells $::spare_cells {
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
          $pin connect $::spare_supply($kind)
        }
      }
      $member setLocation $x $y
      $member setPlacementStatus PLACED
      $member setDoNotTouch 1
    }
  }
  lappend ::spare_groups [list $x $y]
}

proc spare_covered { x y reach } {
  foreach group $::spare_groups {
    if { hypot($x - [lindex $group 0], $y - [lindex $group 1]) <= $reach } {
      return 1
    }
  }
  return 0
}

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
  if { ![spare_covered $x $y $reach] } {
    add_spare_group $block $x $y
    incr added
  }
}

# UNCOVERED ROWS
# The last pass repairs again at global route, after this script, and a buffer it adds may stand where no cell
# stood before: in the third rebuild, wire12309 stood 297 um from every group. So every point of every row is
# brought within 100 um of a group as well: the rows are sampled every 20 um, and each sample more than 90 um
# from all groups gets one.
set step [expr { 20 * $dbu }]
set row_reach [expr { 90 * $dbu }]
set row_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  for { set x [expr { [$box xMin] + $step / 2 }] } { $x < [$box xMax] } { incr x $step } {
    if { ![spare_covered $x $y $row_reach] } {
      add_spare_group $block $x $y
      incr row_added
    }
  }
}
puts "Spare-cell groups after repair: $added added at uncovered cells, $row_added on uncovered rows,\
  [llength $::spare_groups] in all"
