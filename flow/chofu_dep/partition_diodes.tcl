# PARTITION ANTENNA DIODES
# The partition's abstract carries no antenna values, so a net into or out of a partition can break the rule
# in the GDS while the router's own check passes. Each partition input gets a diode beside its pin, and each
# gate that a partition output drives gets one beside its input, before global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set die [$block getDieArea]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set step [expr { 5 * $dbu }]

proc add_diode { block diode net x y } {
  set inst [odb::dbInst_create $block $diode "partition_diode_[incr ::partition_diode_count]"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set ::partition_diode_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dep_partition" } {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$term isInputSignal] } {
      # The pin faces the spine, so the diode goes a few microns from it towards the die's middle.
      set box [$term getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { [$box yMin] < $middle_y ? [$box yMax] + $step : [$box yMin] - $step }]
      add_diode $block $diode $net $x $y
    } elseif { [$term isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && [$sink getInst] ne $inst && ![[[$sink getInst] getMaster] isBlock] } {
          set box [[$sink getInst] getBBox]
          add_diode $block $diode $net [$box xMax] [$box yMin]
        }
      }
    }
  }
}
puts "Partition antenna diodes: $::partition_diode_count"

global_connect
detailed_placement
