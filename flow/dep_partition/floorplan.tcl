set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr { double([$core xMin]) / $dbu }]
set core_lly [expr { double([$core yMin]) / $dbu }]
set core_urx [expr { double([$core xMax]) / $dbu }]
set core_ury [expr { double([$core yMax]) / $dbu }]

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_NAME) } {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr { double([$bank_master getWidth]) / $dbu }]
set bank_height [expr { double([$bank_master getHeight]) / $dbu }]

# Banks 0 and 1 stand along the north edge with their pins facing south, banks 2 and 3 in the
# south corners facing north, and the port channel lies between banks 2 and 3.
set bank_places [list \
  [list $core_llx [expr { $core_ury - $bank_height }] R0] \
  [list [expr { $core_urx - $bank_width }] [expr { $core_ury - $bank_height }] R0] \
  [list $core_llx $core_lly MX] \
  [list [expr { $core_urx - $bank_width }] $core_lly MX]]
foreach name $banks place $bank_places {
  lassign $place x y orientation
  puts "Bank $name at $x $y $orientation"
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
source $::env(PARTITION_FLOW)/pins.tcl
