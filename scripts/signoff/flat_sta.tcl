# FLAT TIMING ACROSS BOTH LEVELS
# OpenSTA holds one corner per session, so each corner is a run of its own.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set passed 0
set failed 0

proc check {condition message} {
  global passed failed
  if {$condition} {
    puts "PASS  $message"
    incr passed
  } else {
    puts "FAIL  $message"
    incr failed
  }
}

proc finish {} {
  global passed failed
  if {$passed + $failed == 0} {
    check 0 "flat_sta: nothing was checked"
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set work [file join [file normalize [setting SIGNOFF_SCRIPTS_WORK [file join $root build signoff_scripts]]] flat_sta]
file mkdir $work

# The two levels may come from different flow variants, for example the partition's ECO under a later top.
set flow_variant [setting FLOW_VARIANT base]
set variant(chofu_dep) [setting TOP_VARIANT $flow_variant]
set variant(dep_partition) [setting PARTITION_VARIANT $flow_variant]

proc results {level} {
  return [file join $::root build flow results ihp-sg13g2 $level $::variant($level)]
}

# A database is written out by OpenROAD without the cells that have no signal pin (fill, decap), so that the
# antenna diodes keep their pin load and every node of the SPEF has its instance. The copy is reused while its
# database is unchanged.
proc netlist {level path} {
  if {![file exists $path]} {
    check 0 "$level: $path not found"
    finish
  }
  if {[file extension $path] ne ".odb"} {
    puts "read  $level netlist $path"
    return $path
  }
  set path [file normalize $path]
  set output [file join $::work "${level}_[file tail [file dirname $path]]_[file rootname [file tail $path]].v"]
  set stamp "$path [file mtime $path] [file size $path]"
  if {[file exists $output.source]} {
    set handle [open $output.source]
    set written [string trim [read $handle]]
    close $handle
    if {$written eq $stamp && [file exists $output]} {
      puts "read  $level netlist written earlier from $path ($output)"
      return $output
    }
  }
  set script [file join $::work "write_${level}.tcl"]
  set handle [open $script w]
  puts $handle "read_db {$path}"
  puts $handle {set empty {}}
  puts $handle {foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
    if {[llength $signals] == 0} {
      lappend empty [$master getName]
    }
  }
}}
  puts $handle "write_verilog -remove_cells \$empty {$output}"
  close $handle
  file delete -force $output $output.source
  if {[catch {exec openroad -no_init -no_splash -exit $script >& [file join $::work "write_${level}.log"]} error]} {
    check 0 "$level: writing a netlist from $path failed ($error)"
    finish
  }
  set handle [open $output.source w]
  puts $handle $stamp
  close $handle
  puts "read  $level netlist written from $path ($output)"
  return $output
}

# SETTINGS
# FLAT_TOP and FLAT_PARTITION name a netlist (.v) or a database (.odb), by default each level's 6_final.odb.
# FLAT_TOP_SPEF and FLAT_PARTITION_SPEF name a SPEF for every corner, or a folder with one SPEF per corner as the
# sign-off run writes them, by default each level's 6_final.spef. Without parasitics the run fails, unless
# FLAT_NO_SPEF=1 asks for an estimate on placed databases.
set corner [setting FLAT_CORNER ""]
set mode [setting FLAT_MODE func]
if {$corner ni {slow fast}} {
  check 0 "FLAT_CORNER is '$corner', not slow or fast"
  finish
}
if {$mode ni {func shift bist}} {
  check 0 "FLAT_MODE is '$mode', not func, shift or bist"
  finish
}
set sdc [setting FLAT_SDC [file join $root constraints chofu_dep $mode.sdc]]
if {![file exists $sdc]} {
  check 0 "no constraints for mode '$mode' ($sdc)"
  finish
}
set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
puts "info  mode $mode, corner $corner, top variant $variant(chofu_dep), partition variant $variant(dep_partition)"

# LIBRARIES
set cell_libs [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib]
set sram_libs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
# The kit's fast SRAM views are characterised at -55 C only.
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list [file join $cell_libs sg13g2_stdcell_$corner_name.lib]]
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  lappend libraries [file join $sram_libs ${sram}_$sram_corner.lib]
}
foreach library $libraries {
  if {![file exists $library]} {
    check 0 "Liberty $library not found"
    finish
  }
  read_liberty $library
  puts "read  $library"
}

# NETLISTS
set partition_source [setting FLAT_PARTITION [file join [results dep_partition] 6_final.odb]]
set top_source [setting FLAT_TOP [file join [results chofu_dep] 6_final.odb]]
set partition_netlist [netlist dep_partition $partition_source]
set top_netlist [netlist chofu_dep $top_source]
if {[catch {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design chofu_dep
} error]} {
  check 0 "the netlists do not link: $error"
  finish
}
set partitions [get_cells u_part*]
set partition_names [lsort [lmap instance $partitions {get_full_name $instance}]]
set partition_cells [lsort -unique [lmap instance $partitions {get_property $instance ref_name}]]
check [expr {$partition_names eq {u_part0 u_part1 u_part2 u_part3} && $partition_cells eq {dep_partition}}] \
  "top linked with partition instances [join $partition_names {, }] of [join $partition_cells {, }]"

# PORT NETS
# A net that Verilog names like a port becomes that port's net, and the port can then gain a second driver, which
# shorts the two and stalls the timer.
set shorted {}
foreach port [get_ports *] {
  set drivers [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction==output"]]
  if {[get_property $port direction] eq "input"} {
    incr drivers
  }
  if {$drivers != 1} {
    lappend shorted "[get_full_name $port] ($drivers)"
  }
}
if {[llength $shorted]} {
  check 0 "every top port's net has one driver, not: [join [lrange $shorted 0 5] {, }]"
  finish
}
check 1 "every top port's net has one driver"

# PARASITICS
# The top's SPEF is read first. Each copy of the partition then gets the partition's SPEF under its own instance
# path, which joins the partition's side of every boundary net to the top's side; read the other way round, the
# top's networks replace the partition's side. Every node of a SPEF must name a net or pin of the netlist, since a
# SPEF of another run would otherwise leave wires without parasitics.
proc spef_for {level name} {
  set default [file join [results $level] 6_final.spef]
  set path [setting $name $default]
  if {[file isdirectory $path]} {
    return [file join $path $::corner_name.spef]
  }
  return $path
}

proc read_one_spef {spef args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args $spef} error]
  set text [sta::redirect_string_end]
  if {$status} {
    check 0 "read_spef $args $spef failed: $error"
    finish
  }
  return [llength [regexp -all -inline -line {^Warning \d+: .* not found} $text]]
}

proc read_parasitics {} {
  global partitions top_spef partition_spef
  set unmatched [read_one_spef $top_spef]
  foreach instance $partitions {
    incr unmatched [read_one_spef $partition_spef -path [get_full_name $instance]]
  }
  return $unmatched
}

set top_spef [spef_for chofu_dep FLAT_TOP_SPEF]
set partition_spef [spef_for dep_partition FLAT_PARTITION_SPEF]
if {$no_spef} {
  puts "not read: SPEF of either level (FLAT_NO_SPEF=1); wires have no parasitics and clocks stay ideal, so this is an estimate"
} else {
  foreach spef [list $partition_spef $top_spef] {
    if {![file exists $spef]} {
      check 0 "SPEF $spef not found"
      finish
    }
  }
  set unmatched [read_parasitics]
  puts "read  $top_spef"
  puts "read  $partition_spef at each of [join $partition_names {, }]"
  foreach spef [list $partition_spef $top_spef] {
    if {[file tail $spef] eq "6_final.spef"} {
      puts "note  $spef is the flow's single extraction, so its wires are the same at every corner"
    }
  }
  check [expr {$unmatched == 0}] "every net and pin of both SPEF files is in the netlists ($unmatched not found)"
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The mean clock arrival that the SDC takes counts the partitions' registers too, since the netlist is flat here.
if {[catch {read_sdc $sdc} error]} {
  check 0 "read_sdc $sdc failed: $error"
  finish
}
puts "read  $sdc"
# The port budgets count from the register nearest that mean; a sign-off run of the top alone, which sees the
# partitions as timing views, picks one of the top's own registers, so port paths can differ between the two.
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "note  port budgets of $clock count from $pin, the register nearest the mean clock arrival of both levels' registers"
  }
}
if {!$no_spef} {
  set_propagated_clock [all_clocks]
  # A load set by the SDC is timed correctly only once the SPEF is read again.
  read_parasitics

  # Drivers without parasitics are allowed only where the net has no load (spare and dummy clock-load outputs).
  # A boundary net whose partition side is missing counts as partly annotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set bare {}
  set lines [split $text "\n"]
  set partial [lsearch -regexp $lines {partially unannotated}]
  foreach line [lrange $lines 0 [expr {$partial < 0 ? "end" : $partial - 1}]] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net ""
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set pin [get_ports $name]
      set net [get_nets -quiet $name]
    }
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0)} {
      lappend bare $name
    }
  }
  set partly {}
  if {$partial >= 0} {
    set partly [lmap line [lsearch -all -inline -regexp [lrange $lines $partial+1 end] {^ \S}] {string trim $line}]
  }
  set examples [lrange [concat $bare $partly] 0 3]
  set message "every driver with a load has parasitics ([llength $bare] without, [llength $partly] in part)"
  if {[llength $examples]} {
    append message ", for example [join $examples {, }]"
  }
  check [expr {[llength $bare] == 0 && [llength $partly] == 0}] $message
}

# OWN REPORTS
# FLAT_REPORT_TCL names a script that reports more paths in this session, for example scripts/axil_paths.tcl.
set own_reports [setting FLAT_REPORT_TCL ""]
if {$own_reports ne ""} {
  if {![file exists $own_reports]} {
    check 0 "FLAT_REPORT_TCL $own_reports not found"
    finish
  }
  source $own_reports
}

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3 -fields {slew cap fanout}
foreach {kind wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    check 0 "$kind $mode $corner: no timed path (worst slack '$wns')"
  } else {
    check [expr {$wns >= 0}] [format "%s %s %s: WNS %.3f ns, TNS %.3f ns" $kind $mode $corner $wns $tns]
  }
}
puts "not judged here: recovery, removal, pulse width, slew, capacitance and fanout, which each level's sign-off run checks"
finish
