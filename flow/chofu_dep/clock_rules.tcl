# CLOCK NET RULES
# The tree builder gives its upper nets a non-default rule. The spine has no room for wide clock wires beside
# the partitions' pin windows: those nets alone took 200 tracks in tiles of no capacity at the south-east
# window and kept global routing from converging. They are routed at the default width and spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules removed from $ndr_nets clock nets"
