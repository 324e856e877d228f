# NO TOP-LEVEL METAL FILL OVER A PARTITION'S OWN FILL
# The flow's density fill sees a partition only through its abstract: it keeps to the obstructions and pins but not
# to the outline. The abstract's obstructions start 4.175 um inside the partition's west and east edges, so that the
# top's wires can reach the pins there, and the top's fill went into those strips, over and beside the partition's
# own fill: merged, the two made fill shapes over 5 um wide, under 1 um wide and under 0.42 um apart (the kit's
# Metal(n):filler rules a1, a2 and b). Each fill shape of the top on a layer that the partition fills itself
# (FILL_TRIM_LAYERS: Metal1 to TopMetal1) that comes within 1 um of a partition's outline (the instances of
# FILL_TRIM_MASTERS) is taken out here, before the final database is written; 1 um is the fill's own margin inside
# a die in flow/common/fill_gds.py. TopMetal2, which the partitions leave to the top, keeps its fill, and so does
# the fill over the SRAMs, which carry none of their own.
# Sourced at the start of the final report stage (PRE_FINAL_REPORT_TCL), on the filled database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set space [expr { round(1.0 * $dbu) }]
set outlines {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $::env(FILL_TRIM_MASTERS) [[$inst getMaster] getName]] >= 0 } {
    set box [$inst getBBox]
    lappend outlines [list [expr { [$box xMin] - $space }] [expr { [$box yMin] - $space }] \
      [expr { [$box xMax] + $space }] [expr { [$box yMax] + $space }]]
  }
}
if { ![llength $outlines] } {
  utl::error FLW 943 "no instance of $::env(FILL_TRIM_MASTERS) for the fill trim"
}
set kept 0
set removed {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if { [lsearch -exact $::env(FILL_TRIM_LAYERS) $layer] < 0 } {
    incr kept
    continue
  }
  set rect [$fill getRect]
  set hit 0
  foreach outline $outlines {
    lassign $outline x0 y0 x1 y1
    if { [$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1 } {
      set hit 1
      break
    }
  }
  if { $hit } {
    dict incr removed $layer
    odb::dbFill_destroy $fill
  } else {
    incr kept
  }
}
set total 0
foreach {layer count} $removed { incr total $count }
puts "Fill over partitions: $total shapes taken out within 1 um of [llength $outlines] outlines\
  ([join [lmap {layer count} $removed { format "%s %d" $layer $count }] {, }]); $kept kept"
