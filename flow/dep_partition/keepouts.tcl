# ROWS
set halo $::env(PARTITION_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank [[ord::get_db] findMaster $::env(SRAM_NAME)]
set channel_llx [expr { [$core xMin] + [$bank getWidth] }]
set channel_urx [expr { [$core xMax] - [$bank getWidth] }]
set channel_ury [expr { [$core yMin] + [$bank getHeight] + round($halo * $dbu) }]
set gap_lly [expr { [$core yMax] - [$bank getHeight] - round($halo * $dbu) }]

# The port channel holds only the port wiring, so it gets no rows and no Metal1 rails. The gap
# between the north banks is kept empty too, since logic in it would crowd the wiring at its mouth.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $channel_llx && [$box xMax] <= $channel_urx &&
       ([$box yMin] < $channel_ury || [$box yMax] > $gap_lly) } {
    odb::dbRow_destroy $row
  }
}

# BLOCKAGES
# The placer ignores cut rows, so the bank halos, the port channel and the north gap get hard
# blockages.
proc block_area { block x1 y1 x2 y2 } {
  set core [$block getCoreArea]
  odb::dbBlockage_create $block [expr { max($x1, [$core xMin]) }] \
    [expr { max($y1, [$core yMin]) }] [expr { min($x2, [$core xMax]) }] [expr { min($y2, [$core yMax]) }]
}
set halo_dbu [expr { round($halo * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_NAME) } {
    set box [$inst getBBox]
    block_area $block [expr { [$box xMin] - $halo_dbu }] [expr { [$box yMin] - $halo_dbu }] \
      [expr { [$box xMax] + $halo_dbu }] [expr { [$box yMax] + $halo_dbu }]
  }
}
block_area $block $channel_llx [$core yMin] $channel_urx $channel_ury
block_area $block $channel_llx $gap_lly $channel_urx [$core yMax]
