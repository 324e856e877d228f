# AXI4-LITE PATH LINES
# Sourced after the constraints by scripts/axil_views.tcl (the Liberty view in a chip netlist) and by the flat
# timing script (FLAT_REPORT_TCL), so that both print the same lines.
set axil_checked 0
foreach port {axil_awvalid axil_wdata[0] axil_araddr[2] axil_rvalid axil_rdata[7] axil_bvalid} {
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths $side [get_ports $port] -path_delay $delay]
    if {[llength $paths] != 1} {
      puts "FAIL  $port: [llength $paths] $kind paths found, not one"
      exit 1
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      puts "FAIL  $port: $kind slack '$slack' is not a number"
      exit 1
    }
    puts [format "AXIL  %-14s %-6s %-5s slack %8.3f ns" $port $direction $kind $slack]
    incr axil_checked

    # The input's budget counts from the clock's arrival on axil_aclk (the block's pin or the chip's port), so
    # the port's arrival less the budget (10 ns late, 0 early) is that clock arrival.
    if {$port eq "axil_awvalid"} {
      set arrival [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
      set budget [expr {$delay eq "max" ? 10.0 : 0.0}]
      if {![string is double -strict $arrival]} {
        puts "FAIL  no arrival at $port on its $kind path"
        exit 1
      }
      puts [format "AXIL  clk to axil_aclk   %-12s arrival %6.3f ns" [expr {$delay eq "max" ? "late" : "early"}] \
        [expr {$arrival - $budget}]]
    }
  }
}
report_checks -from [get_ports axil_awvalid] -path_delay min_max -format full_clock_expanded -digits 3
report_checks -to [get_ports axil_rvalid] -path_delay min_max -format full_clock_expanded -digits 3
puts "AXIL  $axil_checked slacks"
