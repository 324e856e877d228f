# The hardened-block pins without a diode of their own in one database (BLOCK_DIODE_ODB); exits 1 if there is one,
# or if the database holds fewer hardened blocks than BLOCK_DIODE_BLOCKS. make LEVEL-block-diodes runs it.
source [file join [file dirname [info script]] block_diodes.tcl]
read_db $::env(BLOCK_DIODE_ODB)
set blocks [llength [lmap inst [[ord::get_db_block] getInsts] {
  expr { [[$inst getMaster] isBlock] ? 1 : [continue] }
}]]
if { $blocks < $::env(BLOCK_DIODE_BLOCKS) } {
  puts "FAIL: $::env(BLOCK_DIODE_ODB) holds $blocks hardened blocks, fewer than $::env(BLOCK_DIODE_BLOCKS)"
  exit 1
}
if { [block_diode_report "Block-pin diodes in $::env(BLOCK_DIODE_ODB) ($blocks hardened blocks)"] } {
  puts "FAIL: block pins without a diode"
  exit 1
}
puts "PASS: every pin of the $blocks hardened blocks has a diode of its own"
