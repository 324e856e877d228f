set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank_width [expr { double([[[ord::get_db] findMaster $::env(SRAM_NAME)] getWidth]) / $dbu }]
set channel_llx [expr { double([$core xMin]) / $dbu + $bank_width }]
set channel_urx [expr { double([$core xMax]) / $dbu - $bank_width }]

# PIN GROUPS
# Interfaces from west to east; the clock and test pins sit near the middle of the channel.
set pin_groups {
  {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*}
  {rst_n clk test_mode scan_en scan_in* scan_out*}
  {bin_valid bin_data* bin_credit}
  {ctl_*}
  {psum_valid psum_data*}
  {bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_cmp bist_clr bist_fail*}
}
set pins {}
foreach group $pin_groups {
  foreach pattern $group {
    set matched [lsort -dictionary [lmap term [$block getBTerms] {
      if { [string match $pattern [$term getName]] } { $term getName } else { continue }
    }]]
    if { $matched eq {} } {
      utl::error FLW 910 "no port matches $pattern"
    }
    lappend pins {*}$matched
  }
}
if { [llength $pins] != [llength [$block getBTerms]] } {
  utl::error FLW 911 "[llength [$block getBTerms]] ports, [llength $pins] in pin groups"
}

# SLOTS
# Every pin lies on the south edge inside the port channel. Each track carries a Metal2 and a
# Metal4 pin, and 1 um stays clear next to each bank.
set pitch 0.48
set first_track [expr { int(ceil(($channel_llx + 1.0) / $pitch)) }]
set last_track [expr { int(floor(($channel_urx - 1.0) / $pitch)) }]
set slots [expr { 2 * ($last_track - $first_track + 1) }]
if { [llength $pins] > $slots } {
  utl::error FLW 912 "[llength $pins] pins for $slots slots in the port channel"
}
set spare [expr { ($slots - [llength $pins]) / 2 / 2 }]
set index 0
foreach pin $pins {
  set track [expr { $first_track + $spare + $index / 2 }]
  set layer [expr { $index % 2 ? "Metal4" : "Metal2" }]
  place_pin -pin_name $pin -layer $layer -location [list [expr { $track * $pitch }] 0.4] \
    -pin_size {0.2 0.8} -force_to_die_boundary
  incr index
}
