# AXI4-LITE PATHS OF THE TOP'S LIBERTY VIEW IN A SMALL CHIP NETLIST
# Run with: sta -no_init -exit scripts/axil_views.tcl, with AXIL_VIEW (the top's Liberty view), AXIL_NETLIST (the
# top's hand-off netlist, for its ports) and AXIL_CORNER (slow or fast) set. The chip constraints are those of the
# integration notes, section AXI4-Lite in the Liberty views, with the block's own drivers, loads, uncertainty and
# derates. scripts/axil_paths.tcl prints the same lines in flat timing, for comparison.
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {AXIL_VIEW AXIL_NETLIST AXIL_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(AXIL_CORNER)
if {$corner ni {slow fast}} {
  fail "AXIL_CORNER is '$corner', not slow or fast"
}

# LIBRARIES
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set cell_library [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib sg13g2_stdcell_$corner_name.lib]
foreach library [list $cell_library $::env(AXIL_VIEW)] {
  if {![file exists $library]} {
    fail "Liberty $library not found"
  }
  read_liberty $library
}

# CHIP NETLIST
# Every port of the block becomes a chip port of the same name and width.
if {![file exists $::env(AXIL_NETLIST)]} {
  fail "netlist $::env(AXIL_NETLIST) not found"
}
set handle [open $::env(AXIL_NETLIST)]
set text [read $handle]
close $handle
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
  lappend declarations [list $direction [string trim $range] $name]
}
if {[llength $declarations] == 0} {
  fail "no port declarations read from $::env(AXIL_NETLIST)"
}
set chip [file join [pwd] axil_chip.v]
set handle [open $chip w]
puts $handle "module chip ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $handle "  $direction $range $name;"
}
puts $handle "  chofu_dep u_top ([join [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2]}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $chip
link_design chip
puts "info  chip netlist with [llength $declarations] port declarations, view $::env(AXIL_VIEW), corner $corner"

# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name evt_clk -period 12.5 [get_ports evt_clk]
create_generated_clock -name axil_aclk -source [get_pins u_top/clk] -edges {1 2 5} [get_pins u_top/axil_aclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS, LOADS AND BUDGETS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk evt_clk}]
set_load 0.010 [all_outputs]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready
                            axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
                             axil_rdata[*] axil_rresp[*]}]
set reference [list -clock axil_aclk -reference_pin [get_pins u_top/axil_aclk]]
set_input_delay {*}$reference -max 10.0 $axil_inputs
set_input_delay {*}$reference -min 0.0 $axil_inputs
set_output_delay {*}$reference -max 10.0 $axil_outputs
set_output_delay {*}$reference -min 0.0 $axil_outputs

# MULTICYCLE PATHS
set block_inputs [get_pins -filter "direction==input" u_top/axil_*]
set_multicycle_path -setup 2 -end -from [get_clocks axil_aclk] -to $block_inputs
set_multicycle_path -hold 1 -end -from [get_clocks axil_aclk] -to $block_inputs
set_multicycle_path -setup 2 -start -from [get_clocks clk] -through [get_pins u_top/axil_*] -to [get_clocks axil_aclk]
set_multicycle_path -hold 1 -start -from [get_clocks clk] -through [get_pins u_top/axil_*] -to [get_clocks axil_aclk]

source [file join $root scripts axil_paths.tcl]
