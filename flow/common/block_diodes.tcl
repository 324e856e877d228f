# BLOCK-PIN ANTENNA DIODES
# A hardened block's view carries no antenna values: the router's own check sees neither the gate area behind a
# block input nor the metal inside the block, and the driver behind a block output joins the net only inside the
# block. In the GDS such a net can break the kit's antenna rule while the router's check passes; an SRAM's own
# pin wire alone takes up to 41% of the limit. So every hardened block (a master that is a block: the kit's SRAMs,
# and at the top the partitions) gets a diode beside each of its input pins, and one beside each gate that one of
# its outputs drives, where the diode joins the net on the lowest metal. Both levels place them before global
# routing (block_diode_repair on a database that has none, then detailed placement). The ECO, which routes every
# signal net again, moves each gate's diode against the gate's edge nearer to the guarded pin (block_diode_to_pins).
#
# A repair pass that later puts a buffer on such a net may take the net's diodes to its own output and leave its
# input, which the block drives, with none: in the sixth rebuild's top the ECO's repair buffer fanout12258 was
# alone on the partition output u_part3/psum_valid. The ECO (flow/common/eco.tcl) therefore gives each pin left
# without a diode one after its last repair and stops if one is left after routing, and the spare-cell ECO stops
# if a swap leaves one.
#
# A net at a block pin needs one diode for each block input on it, and, where a block output drives it, one for
# each gate. block_diode_gaps pairs the net's diodes with those pins, nearest first, and lists each pin left without
# one: a net whose diodes are fewer than its guarded pins. (Legalization sets the diodes of a row of block inputs,
# 0.48 um apart, 10 to 40 um from their pins, so a distance alone would not tell a lost diode.) block_diode_repair
# gives each such pin a diode and leaves the legalization to the caller.
# Run alone on any database by 'make LEVEL-block-diodes' (flow/common/block_diode_check.tcl).
proc block_diode_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc block_diode_is_diode { iterm } {
  return [expr { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" }]
}

# One entry per missing guard: {net kind instance pin x_um y_um}. Kind is 'block input' or 'gate'. Each pair of a
# diode and the pin it guards is left in ::block_diode_pairs as {diode kind iterm}.
proc block_diode_gaps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::block_diode_distances {}
  set ::block_diode_pairs {}
  set gaps {}
  set seen {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
      if { [dict exists $seen [$net getName]] } { continue }
      dict set seen [$net getName] 1
      set diodes {}
      set diode_insts {}
      set driven_by_block 0
      foreach iterm [$net getITerms] {
        if { [block_diode_is_diode $iterm] } {
          lappend diodes [block_diode_center [[$iterm getInst] getBBox]]
          lappend diode_insts [$iterm getInst]
        } elseif { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
          set driven_by_block 1
        }
      }
      set guards {}
      foreach iterm [$net getITerms] {
        if { [block_diode_is_diode $iterm] || ![$iterm isInputSignal] } { continue }
        set master [[$iterm getInst] getMaster]
        set name [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if { [$master isBlock] } {
          lappend guards [list "block input" $name [block_diode_center [$iterm getBBox]] $iterm]
        } elseif { $driven_by_block } {
          lappend guards [list gate $name [block_diode_center [[$iterm getInst] getBBox]] $iterm]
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
        lappend ::block_diode_pairs [list [lindex $diode_insts $d] [lindex $guards $g 0] [lindex $guards $g 3]]
      }
      set g 0
      foreach guard $guards {
        lassign $guard kind name at
        if { ![dict exists $guarded $g] } {
          lappend gaps [list [$net getName] $kind {*}$name \
            [expr { [lindex $at 0] / double($dbu) }] [expr { [lindex $at 1] / double($dbu) }]]
        } else {
          lappend ::block_diode_distances [expr { [dict get $guarded $g] / double($dbu) }]
        }
        incr g
      }
    }
  }
  return $gaps
}

# Prints the gaps under a heading and returns their number.
proc block_diode_report { heading } {
  set gaps [block_diode_gaps]
  set distances [lsort -real $::block_diode_distances]
  set farthest [expr { [llength $distances] ? [lindex $distances end] : 0 }]
  puts [format "%s: %d block pins without a diode of their own; %d with one, farthest %.1f um" \
    $heading [llength $gaps] [llength $distances] $farthest]
  foreach gap $gaps {
    lassign $gap net kind inst pin x y
    puts [format "  no diode: net %s, %s %s/%s at (%.2f, %.2f) um" $net $kind $inst $pin $x $y]
  }
  return [llength $gaps]
}

# Where a diode for a block input goes: STEP_UM outside the block's edge nearest to the pin, level with the pin.
proc block_diode_outside { inst pin_box step } {
  set box [$inst getBBox]
  lassign [block_diode_center $pin_box] x y
  set sides [list \
    [list [expr { $x - [$box xMin] }] [expr { [$pin_box xMin] - $step }] $y] \
    [list [expr { [$box xMax] - $x }] [expr { [$pin_box xMax] + $step }] $y] \
    [list [expr { $y - [$box yMin] }] $x [expr { [$pin_box yMin] - $step }]] \
    [list [expr { [$box yMax] - $y }] $x [expr { [$pin_box yMax] + $step }]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

# Where a gate's diode goes with GATE_SPOT 'pin': against the gate's edge nearer to the guarded pin, in the gate's
# row, so that the diode lies a few microns from the pin. In the eighth rebuild's top a diode at a scan flop's
# lower right corner (GATE_SPOT 'corner') lay 15 um from its D pin, 2.3 um from the flop's left edge, and the
# router joined it to the net only above Metal2, where the antenna rule counts it for the upper layers alone:
# the issue's stricter deck read 315.51 and 279.12 on two such D pins.
proc block_diode_gate_spot { inst iterm diode_width } {
  set box [$inst getBBox]
  lassign [block_diode_center [$iterm getBBox]] x
  if { $x - [$box xMin] <= [$box xMax] - $x } {
    return [list [expr { [$box xMin] - $diode_width }] [$box yMin]]
  }
  return [list [$box xMax] [$box yMin]]
}

# Moves each gate's diode (a pair in ::block_diode_pairs, after block_diode_gaps) that lies more than REACH_UM from
# its gate-pin spot to that spot; the caller's detailed placement legalizes it. Returns the number moved.
proc block_diode_to_pins { reach_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $reach_um * $dbu }]
  block_diode_gaps
  set moved 0
  foreach pair $::block_diode_pairs {
    lassign $pair diode kind iterm
    if { $kind ne "gate" } { continue }
    set width [[$diode getMaster] getWidth]
    lassign [block_diode_gate_spot [$iterm getInst] $iterm $width] x y
    set box [$diode getBBox]
    if { abs([$box xMin] - $x) + abs([$box yMin] - $y) <= $reach } { continue }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# A diode for each gap, named block_diode_N: beside the gate (GATE_SPOT 'corner': at its lower right corner, as
# the pre-global-route hooks place them; 'pin': see block_diode_gate_spot), or a few microns outside the block's
# edge from its input pin (the placement halo is legalized away by the caller's detailed placement).
# Returns the number placed.
proc block_diode_repair { { gate_spot corner } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set step [expr { 5 * $dbu }]
  set placed 0
  foreach gap [block_diode_gaps] {
    lassign $gap net_name kind inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if { $kind eq "gate" && $gate_spot eq "pin" } {
      lassign [block_diode_gate_spot $inst [$inst findITerm $pin_name] [$diode getWidth]] x y
    } elseif { $kind eq "gate" } {
      set box [$inst getBBox]
      set x [$box xMax]
      set y [$box yMin]
    } else {
      lassign [block_diode_outside $inst [[$inst findITerm $pin_name] getBBox] $step] x y
    }
    set index [incr ::block_diode_count]
    while { [$block findInst block_diode_$index] ne "NULL" } {
      set index [incr ::block_diode_count]
    }
    set cell [odb::dbInst_create $block $diode block_diode_$index]
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr placed
  }
  return $placed
}
set ::block_diode_count 0
