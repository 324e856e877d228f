# SCAN AND BUFFERS
# Utilization counts the netlist after scan replacement and without synthesis buffers, so both
# come before the outline is sized.
source $::env(COMMON_FLOW)/scan_replace.tcl

if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}

# CELL AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set bank_master ""
set banks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]

  # The floorplan gives every load of a tie cell its own tie cell.
  if { [$master getName] in $::env(TIE_MASTERS) } {
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
        set loads [expr { [llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] - 1 }]
        set area [expr { $area * max(1, $loads) }]
      }
    }
  }

  if { [$master isBlock] } {
    set bank_master $master
    incr banks
  } elseif { ![$master isFiller] && [$master getType] ne "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { $banks != 4 || [$bank_master getName] ne $::env(SRAM_NAME) } {
  utl::error FLW 901 "expected four $::env(SRAM_NAME) banks, found $banks macros"
}

# OUTLINE
# The outline was fixed at RTL freeze, since the top's floorplan is built around it, so it is taken as
# given whatever the cell area. The banks and the port channel must still give its width, and the
# cells must fit its free core area at the target utilization.
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set bank_width [expr { double([$bank_master getWidth]) / $dbu }]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]
set margin_x [expr { 10 * $site_width }]
set margin_y [expr { $row_height }]

set core_width [expr { 2 * $bank_width + $::env(PARTITION_CHANNEL) }]
set core_width [expr { ceil($core_width / $site_width - 1e-6) * $site_width }]
set die_width [expr { $core_width + 2 * $margin_x }]
if { abs($die_width - $::env(PARTITION_DIE_WIDTH)) > 0.001 } {
  utl::error FLW 903 [format "banks and channel give a die %.2f um wide, the frozen outline %.2f um" \
    $die_width $::env(PARTITION_DIE_WIDTH)]
}

set die_height $::env(PARTITION_DIE_HEIGHT)
set core_height [expr { $die_height - 2 * $margin_y }]
set rows [expr { round($core_height / $row_height) }]
if { abs($rows * $row_height - $core_height) > 0.001 } {
  utl::error FLW 904 [format "the frozen die height %.2f um leaves no whole number of %.2f um rows" \
    $die_height $row_height]
}

set free_area [expr { $core_width * $core_height - 4 * $bank_width * $bank_height }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
if { $utilization > $::env(PARTITION_UTILIZATION) } {
  utl::error FLW 905 [format "cells of %.0f um2 fill %.2f%% of the frozen outline's free core area, above %s%%" \
    $cell_area $utilization $::env(PARTITION_UTILIZATION)]
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] \
  [expr { $margin_y + $core_height }]]
puts [format "Partition outline: cells %.0f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $core_width $core_height $rows $die_width $die_height $utilization]
