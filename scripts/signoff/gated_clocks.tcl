# GATED CLOCK TREES
# OpenSTA gives the SDC's clock rate only to the buffer and inverter tree from a clock's source down to the clock
# gates. From a gate's output on, each pin takes the activity that it is given, else an estimate propagated from the
# gate's enable, so every pin there must have its activity from the run.
proc gated_clock_pins {} {
  set gates [get_cells -hierarchical -quiet -filter "is_clock_gate" *]
  set found {}
  foreach gate $gates {
    set drivers [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $drivers] > 0} {
      set next {}
      foreach driver $drivers {
        lappend found [get_full_name $driver]
        # The tree builder's dummy loads leave their outputs unconnected, and OpenSTA then names the net NULL.
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || $net eq "NULL"} {
          continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          lappend found [get_full_name $load]
          set cell [get_cells -of_objects $load]
          if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          }
        }
      }
      set drivers $next
    }
  }
  return [list [llength $gates] [lsort -unique $found]]
}

# One GATED line with the counts, then a GATED MISSING line for each pin without activity from the run
proc report_gated_clock_activity {} {
  lassign [gated_clock_pins] gates pins
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated [dict create]
  set listed 0
  foreach line [split $report "\n"] {
    if {[string match "Unannotated pins:*" $line]} {
      set listed 1
    } elseif {$listed && [string trim $line] ne ""} {
      dict set unannotated [string trim $line] 1
    }
  }
  set missing [lmap pin $pins {expr {[dict exists $unannotated $pin] ? $pin : [continue]}}]
  puts "GATED $gates gates, [llength $pins] pins, [llength $missing] without activity from the run"
  foreach pin $missing {
    puts "GATED MISSING $pin"
  }
}
