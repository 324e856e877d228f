# PARTITION-EDGE DIODES
# The partition's abstract carries no antenna values, so the long spine nets get antenna diodes at the partitions
# (specification, section Floorplan, Top): a diode beside each partition input pin, and one beside each gate that
# a partition output drives. partition_diodes.tcl places them before global routing. A repair pass that later puts
# a buffer on such a net may take the net's diodes to its own output and leave its input, which the partition
# drives, with none: in the sixth rebuild's top the ECO's repair buffer fanout12258 was alone on the partition
# output u_part3/psum_valid.
#
# A net at a partition's edge needs one diode for each partition input on it, and, where a partition output drives
# it, one for each gate. edge_diode_gaps pairs the net's diodes with those pins, nearest first, and lists each pin
# left without one: a net whose diodes are fewer than its guarded pins. (Legalization sets the diodes of a row of
# partition inputs, 0.48 um apart, 10 to 40 um from their pins, so a distance alone would not tell a lost diode.)
# edge_diode_repair gives each such pin a diode, placed as partition_diodes.tcl places them, and leaves the
# legalization to the caller.
# Sourced by the top's ECO (after its last repair) and by the spare-cell ECO, and run alone on any database by
# 'make chofu_dep-edge-diodes' (flow/chofu_dep/edge_diode_check.tcl).
proc edge_diode_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc edge_diode_is_diode { iterm } {
  return [expr { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" }]
}

# One entry per missing guard: {net kind instance pin x_um y_um}. Kind is 'partition input' or 'gate'.
proc edge_diode_gaps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::edge_diode_distances {}
  set gaps {}
  set seen {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "dep_partition" } { continue }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
      if { [dict exists $seen [$net getName]] } { continue }
      dict set seen [$net getName] 1
      set diodes {}
      set driven_by_partition 0
      foreach iterm [$net getITerms] {
        if { [edge_diode_is_diode $iterm] } {
          lappend diodes [edge_diode_center [[$iterm getInst] getBBox]]
        } elseif { [$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [$inst getMaster] } {
          set driven_by_partition 1
        }
      }
      set guards {}
      foreach iterm [$net getITerms] {
        if { [edge_diode_is_diode $iterm] || ![$iterm isInputSignal] } { continue }
        set master [[$iterm getInst] getMaster]
        set name [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if { [$master getName] eq "dep_partition" } {
          lappend guards [list "partition input" $name [edge_diode_center [$iterm getBBox]]]
        } elseif { $driven_by_partition && ![$master isBlock] } {
          lappend guards [list gate $name [edge_diode_center [[$iterm getInst] getBBox]]]
        }
      }
      # Each diode guards one pin: the pairs are taken nearest first, and a guard left without a diode is a gap.
      set pairs {}
      set g 0
      foreach guard $guards {
        set at [lindex $guard 2]
        set d 0
        foreach diode $diodes {
          lappend pairs [list [expr { abs([lindex $diode 0] - [lindex $at 0]) + abs([lindex $diode 1] - [lindex $at 1]) }] $g $d]
          incr d
        }
        incr g
      }
      set guarded {}
      set used {}
      foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance g d
        if { [dict exists $guarded $g] || [dict exists $used $d] } { continue }
        dict set guarded $g $distance
        dict set used $d 1
      }
      set g 0
      foreach guard $guards {
        lassign $guard kind name at
        if { ![dict exists $guarded $g] } {
          lappend gaps [list [$net getName] $kind {*}$name \
            [expr { [lindex $at 0] / double($dbu) }] [expr { [lindex $at 1] / double($dbu) }]]
        } else {
          lappend ::edge_diode_distances [expr { [dict get $guarded $g] / double($dbu) }]
        }
        incr g
      }
    }
  }
  return $gaps
}

# Prints the gaps under a heading and returns their number.
proc edge_diode_report { heading } {
  set gaps [edge_diode_gaps]
  set distances [lsort -real $::edge_diode_distances]
  set farthest [expr { [llength $distances] ? [lindex $distances end] : 0 }]
  puts [format "%s: %d partition-edge pins without a diode of their own; %d with one, farthest %.1f um" \
    $heading [llength $gaps] [llength $distances] $farthest]
  foreach gap $gaps {
    lassign $gap net kind inst pin x y
    puts [format "  no diode: net %s, %s %s/%s at (%.2f, %.2f) um" $net $kind $inst $pin $x $y]
  }
  return [llength $gaps]
}

# A diode for each gap, named edge_diode_N, beside the gate (at its lower right corner) or a few microns from the
# partition pin towards the die's middle. Returns the number placed.
proc edge_diode_repair {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set die [$block getDieArea]
  set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set step [expr { 5 * $dbu }]
  set placed 0
  foreach gap [edge_diode_gaps] {
    lassign $gap net_name kind inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if { $kind eq "gate" } {
      set box [$inst getBBox]
      set x [$box xMax]
      set y [$box yMin]
    } else {
      set box [[$inst findITerm $pin_name] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { [$box yMin] < $middle_y ? [$box yMax] + $step : [$box yMin] - $step }]
    }
    set index [incr ::edge_diode_count]
    while { [$block findInst edge_diode_$index] ne "NULL" } {
      set index [incr ::edge_diode_count]
    }
    set cell [odb::dbInst_create $block $diode edge_diode_$index]
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr placed
    puts "Edge diode edge_diode_$index on $net_name for $kind $inst_name/$pin_name"
  }
  return $placed
}
set ::edge_diode_count 0
