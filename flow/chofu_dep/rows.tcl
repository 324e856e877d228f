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

# POCKETS
# A row segment narrower than 30 um, left between partitions and SRAMs once their halos are cut, holds too few
# sites for a spare-cell group beside the cells that the flow puts there, so those cells stand far from every
# group. In the fourth rebuild five rows of 19.68 um between u_part0, u_part1 and the image buffer's g_buffer[0]
# took six repair buffers of the ECO, up to 375 um from a group, and the group that spare coverage added there
# was legalized 368 um away. Such segments lose their rows; the widest kept segments are the 36.96 um column at
# the east edge, which takes groups.
set min_segment [expr { 30 * [$block getDbUnitsPerMicron] }]
set pockets 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] - [$box xMin] < $min_segment } {
    odb::dbRow_destroy $row
    incr pockets
  }
}
puts "Rows removed in pockets narrower than 30 um: $pockets"
