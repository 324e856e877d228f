# The partition-edge pins without a diode of their own in one top database (EDGE_DIODE_ODB); exits 1 if there
# is one. make chofu_dep-edge-diodes runs it.
source [file join [file dirname [info script]] edge_diodes.tcl]
read_db $::env(EDGE_DIODE_ODB)
if { [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] dep_partition]] != 4 } {
  puts "FAIL: $::env(EDGE_DIODE_ODB) does not hold the four partitions"
  exit 1
}
if { [edge_diode_report "Partition-edge diodes in $::env(EDGE_DIODE_ODB)"] } {
  puts "FAIL: partition-edge pins without a diode"
  exit 1
}
puts "PASS: every partition-edge pin has a diode of its own"
