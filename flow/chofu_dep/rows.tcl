# ROWS
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# OUTSIDE THE SPINE
# The channels between west and east partitions and the die's margins beside the partitions carry only the
# top's supply straps, so each half of the die outside the spine is blocked whole and loses its rows. Without
# that, cells from the crowded west end of the spine spill into the west margin. The blockages come after
# macro placement, whose area check would count them against the spine's cells (MPL-0065).
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dep_partition" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] < ([$die yMin] + [$die yMax]) / 2 } {
    set spine_bottom [expr { max($spine_bottom, [$box yMax]) }]
  } else {
    set spine_top [expr { min($spine_top, [$box yMin]) }]
  }
}
odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $spine_bottom
odb::dbBlockage_create $block [$die xMin] $spine_top [$die xMax] [$die yMax]

foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
      && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax] } {
      odb::dbRow_destroy $row
    }
  }
}
