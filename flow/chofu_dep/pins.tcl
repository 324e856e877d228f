# Event stream, configuration, clocks, resets and test on the west edge, image stream on the east edge, all
# within the spine's height on Metal3 and Metal5, grouped by interface from south to north.
set west_groups {
  {test_mode scan_en scan_in* scan_out*}
  {clk rst_n evt_clk evt_rst_n}
  {evt_tvalid evt_tready evt_tdata*}
  {axil_aclk axil_aw* axil_w* axil_b* axil_ar* axil_r*}
}
set east_groups {
  {img_tvalid img_tready img_tdata* img_tlast}
}

proc group_pins { block groups } {
  set pins {}
  foreach group $groups {
    foreach pattern $group {
      set matched [lsort -dictionary [lmap term [$block getBTerms] {
        if { [string match $pattern [$term getName]] && [$term getSigType] ni {POWER GROUND} } {
          $term getName
        } else {
          continue
        }
      }]]
      if { $matched eq {} } {
        utl::error FLW 940 "no port matches $pattern"
      }
      foreach name $matched {
        if { $name ni $pins } {
          lappend pins $name
        }
      }
    }
  }
  return $pins
}

set west_pins [group_pins $block $west_groups]
set east_pins [group_pins $block $east_groups]
set signal_ports [lmap term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } { continue } else { $term getName }
}]
if { [llength $west_pins] + [llength $east_pins] != [llength $signal_ports] } {
  utl::error FLW 941 "[llength $signal_ports] ports, [expr { [llength $west_pins] + [llength $east_pins] }] in pin groups"
}

# Pins alternate between Metal3 and Metal5 tracks, spread evenly over the spine between its clearances.
set track 0.42
set low_track [expr { int(ceil(($spine_bottom + $clearance) / $track)) }]
set high_track [expr { int(floor(($spine_top - $clearance) / $track)) }]
foreach side {west east} pins [list $west_pins $east_pins] {
  set tracks [expr { $high_track - $low_track + 1 }]
  if { [llength $pins] > $tracks } {
    utl::error FLW 942 "[llength $pins] $side pins for $tracks tracks"
  }
  set step [expr { $tracks / [llength $pins] }]
  set first [expr { $low_track + ($tracks - $step * ([llength $pins] - 1)) / 2 }]
  set x [expr { $side eq "west" ? 0.0 : $die_width }]
  set index 0
  foreach pin $pins {
    set layer [expr { $index % 2 ? "Metal5" : "Metal3" }]
    set y [expr { ($first + $index * $step) * $track }]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary
    foreach shape [[$block findBTerm $pin] getBPins] {
      $shape setPlacementStatus FIRM
    }
    incr index
  }
}
