# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs east-west over the whole die. TopMetal1 runs north-south where the top owns it: the spine,
# the channels between partitions and the die's west and east margins.
# The partitions cut the TopMetal1 straps, and the offset puts one whole pair in the middle of each channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dep_partition" } {
    set box [$inst getBBox]
    if { [$box xMin] < [[$block getDieArea] xMax] / 2 } {
      set west_edge [expr { max($west_edge, [$box xMax]) }]
    } else {
      set east_edge [expr { min($east_edge, [$box xMin]) }]
    }
  }
}
set middle [expr { ($west_edge + $east_edge) / 2.0 / $dbu }]
# The offset places the centre of a pair's first (VSS) strap; its VDD strap follows at width plus spacing.
set core_x [expr { double([[$block getCoreArea] xMin]) / $dbu }]
set half_pair [expr { ($::env(TM1_WIDTH) + $::env(TM1_SPACING)) / 2.0 }]
set offset [expr { fmod($middle - $half_pair - $core_x, $::env(TM1_PITCH)) }]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -spacing $::env(TM1_SPACING) \
  -pitch $::env(TM1_PITCH) -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 15.0 -pitch 50.0 -offset 7.5
# A via stack as wide as the strap would close 40% of the Metal2 and Metal4 tracks at every rail.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition's TopMetal1 straps are its supply pins; TopMetal2 reaches them through vias alone.
define_pdn_grid -name partitions -macro -cells dep_partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SPINE MACROS
# The SRAMs' supply pins run north-south on Metal4; Metal5 stripes cross them and reach TopMetal1. Over the
# macros Metal5 is the spine's only free signal layer, and a pair every 10 um left global routing without
# capacity over the image buffers, so a pair stands every 30 um.
define_pdn_grid -name srams -macro -cells [list $::env(TABLE_SRAM) $::env(IMAGE_SRAM)] -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -spacing 3.0 -pitch 30.0 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
