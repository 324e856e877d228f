# ROWS
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The channels between west and east partitions hold no cells, so the row pieces left in them go.
set block [ord::get_db_block]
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
