# NO METAL FILL OVER A HARDENED BLOCK
# The flow's density fill sees a hardened block only through its abstract: it keeps to the obstructions and pins
# but not to the block's outline. At the top the partitions' obstructions stop 4.175 um inside their edges, so that
# the top's wires can reach the pins, and the fill went into that ring, over the partitions' own fill, and on
# their edges: merged, the two made fill shapes over 5 um wide, under 1 um wide and under 0.42 um apart (the kit's
# rules Metal(n):filler a1, a2 and b). A block's area belongs to the block, which carries its own fill, so each
# fill shape that comes within FILL_BLOCK_SPACE (1 um, the fill's own margin inside a die in
# flow/common/fill_gds.py) of a hardened block's outline is taken out here, before the final database is written.
# Sourced at the start of the final report stage (PRE_FINAL_REPORT_TCL), on the filled database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set space [expr { round(1.0 * $dbu) }]
set outlines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend outlines [list [expr { [$box xMin] - $space }] [expr { [$box yMin] - $space }] \
      [expr { [$box xMax] + $space }] [expr { [$box yMax] + $space }]]
  }
}
set kept 0
set removed {}
foreach fill [$block getFills] {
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
    set layer [[$fill getTechLayer] getName]
    dict incr removed $layer
    odb::dbFill_destroy $fill
  } else {
    incr kept
  }
}
set total 0
foreach {layer count} $removed { incr total $count }
puts "Fill over hardened blocks: $total shapes taken out within 1 um of [llength $outlines] block outlines\
  ([join [lmap {layer count} $removed { format "%s %d" $layer $count }] {, }]); $kept kept"
