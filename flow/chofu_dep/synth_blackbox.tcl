# PARTITION BLACK BOXES
# slang leaves every parameter of dep_partition, local ones included, on each black-box instance, and the
# netlist reader of the later stages rejects parameter overrides. The top overrides none, so they are dropped.
set listing $::env(OBJECTS_DIR)/partition_cells.txt
tee -q -o $listing dump t:dep_partition
set stream [open $listing]
set parameters {}
foreach line [split [read $stream] \n] {
  if { [regexp {^\s*parameter \\(\S+)} $line -> name] } {
    lappend parameters $name
  }
}
close $stream
foreach name [lsort -unique $parameters] {
  setparam -unset $name t:dep_partition
}
