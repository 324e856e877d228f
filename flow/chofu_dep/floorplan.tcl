# Four partitions 2x2 around the east-west spine, pins facing it; crystal tables at the west end of the spine,
# image buffers in its middle, and no spine macro in front of a partition's pin window.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# The west margin comes from the outline step, which sized it for a pair of supply straps.
set margin_x $::env(TOP_WEST_MARGIN)
set margin_y [expr { ceil($::env(DIE_MARGIN) / $row_height) * $row_height }]
set clearance $::env(SPINE_CLEARANCE)
set channel [expr { floor($::env(SPINE_CHANNEL) / $site_width) * $site_width }]

proc instances_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  set names [lsort -dictionary [lmap inst $found { $inst getName }]]
  return [lmap name $names { $block findInst $name }]
}

proc size_of { master dbu } {
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

proc place_locked { inst x y orientation } {
  puts [format "Macro %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# PARTITIONS
# Partition p goes by the index in its instance name: 0 north-west, 1 north-east, 2 south-west, 3 south-east.
set partition_master [$db findMaster dep_partition]
lassign [size_of $partition_master $dbu] partition_width partition_height
set partitions [instances_of $block dep_partition]
if { [llength $partitions] != 4 } {
  utl::error FLW 931 "expected four dep_partition instances, found [llength $partitions]"
}
set spine_bottom [expr { $margin_y + $partition_height }]
set spine_top [expr { $die_height - $margin_y - $partition_height }]
set west_x $margin_x
set east_x [expr { $margin_x + $partition_width + $channel }]
set places [dict create \
  0 [list $west_x $spine_top R0] \
  1 [list $east_x $spine_top R0] \
  2 [list $west_x $margin_y MX] \
  3 [list $east_x $margin_y MX]]
foreach inst $partitions {
  if { ![regexp {(\d+)} [$inst getName] -> index] || ![dict exists $places $index] } {
    utl::error FLW 932 "no partition index in [$inst getName]"
  }
  place_locked $inst {*}[dict get $places $index]
}

# The pin window is the span of the partition's signal pins along its south edge.
set window_min $partition_width
set window_max 0.0
foreach term [$partition_master getMTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$term getBBox]
  set window_min [expr { min($window_min, double([$box xMin]) / $dbu) }]
  set window_max [expr { max($window_max, double([$box xMax]) / $dbu) }]
}
set windows {}
foreach x [list $west_x $east_x] {
  lappend windows [list [expr { $x + $window_min }] [expr { $x + $window_max }]]
}
puts [format "Pin windows: %.2f-%.2f and %.2f-%.2f um" {*}[join $windows]]

proc check_window { inst x width windows } {
  foreach window $windows {
    lassign $window low high
    if { $x < $high && $x + $width > $low } {
      utl::error FLW 933 "[$inst getName] would stand in front of the pin window $low-$high"
    }
  }
}

# CRYSTAL TABLES
# Table A faces south and table B north, so their pins share the band between them.
set tables [instances_of $block $::env(TABLE_SRAM)]
lassign [size_of [$db findMaster $::env(TABLE_SRAM)] $dbu] table_width table_height
set table_x [expr { $margin_x + $::env(SPINE_WEST_LOGIC) }]
check_window [lindex $tables 0] $table_x $table_width $windows
place_locked [lindex $tables 0] $table_x [expr { $spine_top - $clearance - $table_height }] R0
place_locked [lindex $tables 1] $table_x [expr { $spine_bottom + $clearance }] MX

# IMAGE BUFFERS
# Both face south. Side by side they filled the spine between the two pin windows, and global routing then
# overflowed in the band below them. One stands in the die's middle and the other east of the east window,
# beside the readout, each SPINE_CHANNEL or more from the nearest window.
set buffers [instances_of $block $::env(IMAGE_SRAM)]
lassign [size_of [$db findMaster $::env(IMAGE_SRAM)] $dbu] buffer_width buffer_height
set middle [expr { $margin_x + $partition_width + $channel / 2.0 }]
set buffer_y [expr { $spine_top - $clearance - $buffer_height }]
set east_window [lindex $windows 1 1]
set buffer_x [list \
  [expr { round(($middle - $buffer_width / 2.0) / $site_width) * $site_width }] \
  [expr { ceil(($east_window + $::env(SPINE_CHANNEL)) / $site_width) * $site_width }]]
foreach inst $buffers x $buffer_x {
  check_window $inst $x $buffer_width $windows
  if { $x + $buffer_width > double([[$block getCoreArea] xMax]) / $dbu - $clearance } {
    utl::error FLW 934 "[$inst getName] would leave no room for the east-edge pins"
  }
  place_locked $inst $x $buffer_y R0
}

# PINS
source $::env(TOP_FLOW)/pins.tcl
