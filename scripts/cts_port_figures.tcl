# Port registers, clock tree and port slacks of a partition database after clock tree synthesis, at one corner.
# openroad -exit -threads 1 scripts/cts_port_figures.tcl, with CTS_DB, CORNER (slow or fast), CONSTRAINTS_DIR and
# SRAM_VIEWS (the flow's SRAM Liberty copies) in the environment.

# LIBRARIES AND DATABASE
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $::env(CORNER)]
set sram_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $::env(CORNER)]
read_liberty $platform/lib/sg13g2_stdcell_${corner_name}.lib
read_liberty $::env(SRAM_VIEWS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_${sram_name}.lib
read_db $::env(CTS_DB)
source $platform/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
# The flow's own SDC, read after the tree as the flow reads it before repair, so that the port budgets count from
# this corner's mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc

# PORT REGISTERS
set functional {bin_* ctl_* psum_* cfg_* bist_*}
set registers {}
set input_slacks {}
foreach port [get_ports $functional -filter "direction == input"] {
  set path [find_timing_paths -from $port -path_delay max]
  if {$path eq ""} { error "no path from [get_full_name $port]" }
  set end [get_property $path endpoint]
  dict set registers [get_full_name [get_cells -of_objects $end]] [get_full_name $port]
  set delayed 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[string match "sg13g2_dlygate*" [get_property [get_cells -of_objects $pin] ref_name]]} { set delayed 1 }
  }
  lappend input_slacks [list [get_property $path slack] [get_full_name $port] [get_full_name $end] $delayed]
}
foreach port [get_ports $functional -filter "direction == output"] {
  set path [find_timing_paths -to $port -path_delay max]
  if {$path eq ""} { error "no path to [get_full_name $port]" }
  set start [get_property $path startpoint]
  dict set registers [get_full_name [get_cells -of_objects $start]] [get_full_name $port]
}

# CLOCK ARRIVAL
# Midway between early and late arrival of the rising edge, as the port budgets count it
set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set latencies [get_full_name $pin] [lindex [dict values $corners] 0]
}
set sum 0.0
foreach cell [dict keys $registers] {
  set pin $cell/CLK
  if {![dict exists $latencies $pin]} { error "no clock arrival at $pin" }
  set sum [expr {$sum + [dict get $latencies $pin]}]
}
puts [format "port registers: %d, mean clock arrival %.3f ns" [dict size $registers] \
  [expr {$sum / [dict size $registers] * 1e9}]]
puts [format "all registers: %d, mean clock arrival %.3f ns" [dict size $latencies] [mean_clock_arrival clk]]

# REFERENCE PIN
set reference [lindex [at_mean_arrival clk] end]
puts "reference pin: [get_full_name $reference]"

# TREE CELLS
# Clock and delay buffers by the tree builder's names, hold cells by their delay cell masters
set clock_buffers 0
set delay_buffers 0
set dummy_loads 0
set hold_cells 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "clkbuf_*" $name]} { incr clock_buffers }
  if {[string match "delaybuf_*" $name]} { incr delay_buffers }
  if {[string match "clkload*" $name]} { incr dummy_loads }
  if {[string match "sg13g2_dlygate*" $master]} { incr hold_cells }
  if {$master eq "sg13g2_slgcp_1"} { incr gates }
}
puts "clock buffers: $clock_buffers, delay buffers: $delay_buffers, dummy loads: $dummy_loads, hold cells: $hold_cells, clock gates: $gates"

# INPUT PORT SETUP SLACK
set input_slacks [lsort -real -index 0 $input_slacks]
set under 0
foreach entry $input_slacks { if {[lindex $entry 0] < 0.3} { incr under } }
set delayed 0
foreach entry $input_slacks { incr delayed [lindex $entry 3] }
puts [format "input ports: %d, %d under 0.3 ns setup slack, %d through a hold cell" [llength $input_slacks] $under $delayed]
foreach entry [lrange $input_slacks 0 4] {
  puts [format "  %.3f ns  %s -> %s" [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]]
}
set cfg_addr [lsearch -exact -inline -index 1 $input_slacks {cfg_addr[2]}]
puts [format "cfg_addr\[2\]: %.3f ns" [lindex $cfg_addr 0]]
set mean_slack 0.0
foreach entry $input_slacks { set mean_slack [expr {$mean_slack + [lindex $entry 0]}] }
puts [format "input ports: worst %.3f ns, mean %.3f ns" [lindex $input_slacks 0 0] [expr {$mean_slack / [llength $input_slacks]}]]

# TREE CELLS BY GATE
# Each clock buffer, delay buffer and dummy load with the clock gate above it (free for the root's tree), for the
# savings estimate
proc gate_above {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return free }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return free }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} { return [$driver getName] }
    if {[$driver findITerm A] eq "NULL"} { return free }
    set inst $driver
  }
}

if {[info exists ::env(TREE_CELLS)]} {
  set out [open $::env(TREE_CELLS) w]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|delaybuf|clkload)} $name]} continue
    puts $out "$name [[$inst getMaster] getName] [gate_above $inst]"
  }
  close $out
  puts "tree cells written to $::env(TREE_CELLS)"
}

# GATE TEST ENABLES AND SRAM INPUTS
set sce [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == SCE"]
set path [find_timing_paths -to $sce -path_delay max]
puts [format "scan_en to the gates' SCE: worst setup slack %.3f ns at %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
set gate_clocks {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == CLK"] {
  lappend gate_clocks [expr {[lindex [dict values [lindex [dict values [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]] 0]] 0] * 1e9}]
}
set gate_clocks [lsort -real $gate_clocks]
puts [format "gate CLK pins: %d, clock arrival %.2f to %.2f ns" [llength $gate_clocks] [lindex $gate_clocks 0] [lindex $gate_clocks end]]
set din [get_pins -hierarchical */A_DIN*]
set path [find_timing_paths -to $din -path_delay max]
puts [format "SRAM A_DIN: worst setup slack %.3f ns at %s from %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]

# WHOLE DESIGN
puts [format "whole design: worst setup slack %.3f ns, setup TNS %.3f ns, worst hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
