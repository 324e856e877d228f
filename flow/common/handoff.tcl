# HAND-OFF VIEWS OF ONE LEVEL
# Run by flow/handoff.mk through the flow's 'run' target, so that the flow's own Liberty lists, with CORNERS set to
# one corner, are loaded. Reads RESULTS_DIR/6_final.odb and writes into HANDOFF_DIR, by HANDOFF_STEP:
#   views     the Liberty view of CORNERS (one corner a session, since with several loaded the fast view takes the
#             slow corner's clock-to-output), from VIEWS_SDC, which leaves out the clock ports' driving cells, and
#             the flow's final parasitics (6_final.spef), as the partition's views for the top are written
#   abstract  the LEF abstract (pins, supply pins, obstructions) and the Verilog netlists without and with supply pins
#   sdc       the constraints of HANDOFF_MODE (CONSTRAINTS_DIR/MODE.sdc) written out whole by OpenSTA, so that the
#             file stands alone. Port budgets count from the register nearest the clock's mean arrival, which the
#             constraints find on this layout (slow and fast corners loaded, as in the flow, with 6_final.spef); the
#             written file names that register's clock pin as -reference_pin.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set name $::env(DESIGN_NAME)

# SUPPLY ACCESS
# write_abstract_lef obstructs TopMetal2 over the bounding box of its shapes, which covers the top's supply feeds.
# The obstruction is written again as that box less a channel over each TopMetal2 supply pin, SUPPLY_ACCESS_MARGIN
# wider on both sides, so that a chip feed on TopMetal2 can reach the pin from the die edge. The margin stays
# inside the 5 um that the flow cuts into the other rail's straps and the 4.9 um that its TopMetal2 fill keeps
# from drawn metal. The procedure stops if a supply wire of another net, a fill shape or a cell's TopMetal2 lies
# in a channel. Signal nets route no higher than Metal5.
proc open_supply_access { lef } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set margin [expr { round($::env(SUPPLY_ACCESS_MARGIN) * $dbu) }]

  set channels {}
  foreach term [$block getBTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if { [$box getTechLayer] eq $layer } {
          lappend channels [list [$term getName] [expr { [$box xMin] - $margin }] [$box yMin] \
            [expr { [$box xMax] + $margin }] [$box yMax]]
        }
      }
    }
  }
  if { $channels eq {} } {
    return
  }

  foreach channel $channels {
    lassign $channel owner x1 y1 x2 y2
    foreach net [$block getNets] {
      if { [$net getName] eq $owner || [$net getSigType] ni {POWER GROUND} } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] } {
            set via [$box getBlockVia]
            if { $via eq "NULL" } {
              set via [$box getTechVia]
            }
            set top [$via getTopLayer]
          } else {
            set top [$box getTechLayer]
          }
          if { $top eq $layer && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
            utl::error FLW 992 "[$net getName] has TopMetal2 at [$box xMin] [$box yMin] in the access channel of $owner"
          }
        }
      }
    }
  }

  set others {}
  foreach fill [$block getFills] {
    if { [$fill getTechLayer] eq $layer } {
      set rect [$fill getRect]
      lappend others [list "fill" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![info exists upper([$master getName])] } {
      set upper([$master getName]) 0
      foreach obstruction [$master getObstructions] {
        if { [$obstruction getTechLayer] eq $layer } {
          set upper([$master getName]) 1
        }
      }
    }
    if { $upper([$master getName]) } {
      set box [$inst getBBox]
      lappend others [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach channel $channels {
    lassign $channel owner x1 y1 x2 y2
    foreach other $others {
      lassign $other what left bottom right top
      if { $left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1 } {
        utl::error FLW 994 "$what has TopMetal2 at $left $bottom in the access channel of $owner"
      }
    }
  }

  set stream [open $lef]
  set text [read $stream]
  close $stream
  set number {(-?[0-9.]+)}
  set pattern "(\n  OBS\n(?:.*\n)*?)    LAYER TopMetal2 ;\n     RECT  $number $number $number $number ;\n"
  if { ![regexp $pattern $text match head left bottom right top] } {
    utl::error FLW 993 "no TopMetal2 obstruction in $lef"
  }

  # The box less the channels, in vertical slabs between the channels' edges
  set edges [list $left $right]
  foreach channel $channels {
    lassign $channel owner x1 y1 x2 y2
    foreach x [list [expr { double($x1) / $dbu }] [expr { double($x2) / $dbu }]] {
      if { $x > $left && $x < $right } {
        lappend edges $x
      }
    }
  }
  set edges [lsort -real -unique $edges]
  set rects ""
  foreach slab_left [lrange $edges 0 end-1] slab_right [lrange $edges 1 end] {
    set free [list [list $bottom $top]]
    foreach channel $channels {
      lassign $channel owner x1 y1 x2 y2
      if { double($x1) / $dbu > $slab_left || double($x2) / $dbu < $slab_right } {
        continue
      }
      set low [expr { double($y1) / $dbu }]
      set high [expr { double($y2) / $dbu }]
      set remaining {}
      foreach span $free {
        lassign $span span_low span_high
        if { $span_low < $low } {
          lappend remaining [list $span_low [expr { min($span_high, $low) }]]
        }
        if { $span_high > $high } {
          lappend remaining [list [expr { max($span_low, $high) }] $span_high]
        }
      }
      set free $remaining
    }
    foreach span $free {
      append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $slab_left [lindex $span 0] $slab_right [lindex $span 1]]
    }
  }
  set replacement "${head}    LAYER TopMetal2 ;\n$rects"
  set text [string replace $text [string first $match $text] \
    [expr { [string first $match $text] + [string length $match] - 1 }] $replacement]
  set stream [open $lef w]
  puts -nonewline $stream $text
  close $stream
  puts "Supply access: TopMetal2 obstruction written as [regexp -all {RECT} $rects] rectangles around [llength $channels] pins"
}
set out $::env(HANDOFF_DIR)
file mkdir $out

switch $::env(HANDOFF_STEP) {
  views {
    if { [llength $::env(CORNERS)] != 1 } {
      utl::error FLW 990 "the views are written one corner a session, not for '$::env(CORNERS)'"
    }
    set corner $::env(CORNERS)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/6_final.spef
    # write_timing_model counts source latency into the model, so it is set to zero.
    set_clock_latency -source 0 [all_clocks]

    write_timing_model -scene $corner $out/${name}_$corner.lib

    # OUTPUT TRANSITIONS
    # write_timing_model writes a rise and a fall table into every edge arc of an output. Where no path gives that
    # transition from that clock edge (a fall of the forwarded axil_aclk from the rising edge of clk), the table holds
    # a value that changes from session to session, so such tables are removed after writing.
    sta::worst_slack_cmd max
    set reached {}
    set timed {}
    foreach port [all_outputs] {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach side {min max} {
        foreach transition {rise fall} {
          set paths [$vertex path_iterator $transition $side]
          while { [$paths has_next] } {
            set tag [[$paths next] tag]
            if { ![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock mark] } {
              utl::error FLW 995 "unparsed path tag '$tag' at [get_full_name $port]"
            }
            set source [get_full_name [get_property [get_clocks $clock] sources]]
            set type [expr { $mark eq "^" ? "rising_edge" : "falling_edge" }]
            dict set reached "[get_full_name $port] $source $type $transition" 1
            dict set timed [get_full_name $port] 1
          }
          $paths finish
        }
      }
    }

    set stream [open $out/${name}_$corner.lib]
    set lines [split [read -nonewline $stream] "\n"]
    close $stream
    set kept {}
    set skip ""
    set removed 0
    foreach line $lines {
      if { $skip ne "" } {
        if { $line eq "$skip\}" } {
          set skip ""
        }
        continue
      }
      if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line] } {
        set type ""
      }
      regexp {^\s*related_pin : "([^"]+)";} $line -> related
      regexp {^\s*timing_type : (\w+);} $line -> type
      if { [regexp {^(\s*)(?:cell_(rise|fall)|(rise|fall)_transition)\(} $line -> indent cell slew]
           && $type in {rising_edge falling_edge} && [dict exists $timed $pin]
           && ![dict exists $reached "$pin $related $type $cell$slew"] } {
        set skip $indent
        incr removed
        continue
      }
      lappend kept $line
    }
    set stream [open $out/${name}_$corner.lib w]
    puts $stream [join $kept "\n"]
    close $stream
    puts "Views: $removed tables of transitions that no path gives removed from ${name}_$corner.lib"
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    if { [info exists ::env(SUPPLY_ACCESS_MARGIN)] } {
      open_supply_access $out/$name.lef
    }
    write_verilog $out/$name.v
    write_verilog -include_pwr_gnd $out/${name}_pg.v
  }
  sdc {
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS_DIR)/$::env(HANDOFF_MODE).sdc
    write_sdc -no_timestamp $out/${name}_$::env(HANDOFF_MODE).sdc
  }
  default {
    utl::error FLW 991 "unknown hand-off step '$::env(HANDOFF_STEP)'"
  }
}
