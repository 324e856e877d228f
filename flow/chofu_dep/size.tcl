# Die and core from the partition outline and the spine macros, all read from their LEFs.
source $::env(COMMON_FLOW)/scan_replace.tcl

# MACRO SIZES
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {name master_name} [list partition dep_partition table $::env(TABLE_SRAM) buffer $::env(IMAGE_SRAM)] {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 930 "no LEF view of $master_name"
  }
  set width($name) [expr { double([$master getWidth]) / $dbu }]
  set height($name) [expr { double([$master getHeight]) / $dbu }]
}

foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# SPINE
# The two crystal tables stack with their pins facing a shared band; the two image buffers sit side by side
# with their pins facing south. Each macro keeps SPINE_CLEARANCE from the partitions.
set clearance $::env(SPINE_CLEARANCE)
set tables_height [expr { 2 * $height(table) + $::env(SPINE_TABLE_BAND) }]
set buffers_height [expr { $height(buffer) + $::env(SPINE_TABLE_BAND) }]
set spine_height [expr { max($tables_height, $buffers_height) + 2 * $clearance }]
set spine_height [expr { ceil($spine_height / $row_height - 1e-6) * $row_height }]

# DIE AND CORE
# The channel between west and east partitions may be 40 um at most, so it is rounded down to the site grid.
# The TopMetal1 straps repeat every TM1_PITCH from a pair centred in that channel, and each side margin grows
# until one whole pair fits in it too, 2 um clear of the core edge and of the partition.
set channel [expr { floor($::env(SPINE_CHANNEL) / $site_width) * $site_width }]
set core_x [expr { 10 * $site_width }]
set core_y $row_height
set pitch $::env(TM1_PITCH)
set pair [expr { 2 * $::env(TM1_WIDTH) + $::env(TM1_SPACING) }]
set margin_x [expr { ceil($::env(DIE_MARGIN) / $site_width) * $site_width }]
while { 1 } {
  set middle [expr { $margin_x + $width(partition) + $channel / 2.0 }]
  set west_pair [expr { $middle - $pitch * ceil(($middle - $margin_x + $pair / 2.0 + 2.0) / $pitch) }]
  if { $west_pair - $pair / 2.0 >= $core_x + 2.0 } {
    break
  }
  set margin_x [expr { $margin_x + $site_width }]
}
set east_edge [expr { $margin_x + 2 * $width(partition) + $channel }]
set east_pair [expr { $middle + $pitch * ceil(($east_edge - $middle + $pair / 2.0 + 2.0) / $pitch) }]
set die_width [expr { $east_pair + $pair / 2.0 + 2.0 + $core_x }]
set die_width [expr { ceil($die_width / $site_width - 1e-6) * $site_width }]
set margin_y [expr { ceil($::env(DIE_MARGIN) / $row_height) * $row_height }]
set die_height [expr { 2 * $margin_y + 2 * $height(partition) + $spine_height }]
set die_height [expr { ceil($die_height / $row_height - 1e-6) * $row_height }]

set ::env(TOP_WEST_MARGIN) $margin_x
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x $core_y [expr { $die_width - $core_x }] [expr { $die_height - $core_y }]]
puts [format "Top outline: partition %.2f x %.2f um, spine %.2f um high, die %.2f x %.2f um" \
  $width(partition) $height(partition) $spine_height $die_width $die_height]
