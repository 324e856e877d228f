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
# The banks set the width; the height follows from the cell area at the target utilization.
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set bank_width [expr { double([$bank_master getWidth]) / $dbu }]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]
set utilization [expr { $::env(PARTITION_UTILIZATION) / 100.0 }]
set margin_x [expr { 10 * $site_width }]
set margin_y [expr { $row_height }]

set core_width [expr { 2 * $bank_width + $::env(PARTITION_CHANNEL) }]
set core_width [expr { ceil($core_width / $site_width - 1e-6) * $site_width }]
set core_area [expr { $cell_area / $utilization + 4 * $bank_width * $bank_height }]
set core_height [expr { ceil($core_area / $core_width / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

# At this width a small netlist gives a flat rectangle; then the aspect limit sets the height.
set min_height [expr { $die_width / $::env(PARTITION_MAX_ASPECT) }]
if { $die_height < $min_height } {
  set core_height [expr { ceil(($min_height - 2 * $margin_y) / $row_height) * $row_height }]
  set die_height [expr { $core_height + 2 * $margin_y }]
  utl::warn FLW 902 [format "aspect limit sets the height; utilization falls to %.1f%%" \
    [expr { 100 * $cell_area / ($core_width * $core_height - 4 * $bank_width * $bank_height) }]]
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] \
  [expr { $margin_y + $core_height }]]
puts [format "Partition outline: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr { max($die_width, $die_height) / min($die_width, $die_height) }]]
