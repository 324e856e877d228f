# DECAP
# Decap fills the row gaps before detailed routing, so the router sees it; the final fill uses
# plain filler cells. insert_decap overlapped placed cells here (DPL-0033), so the gaps are filled
# with the filler placer instead, plain filler closing the gaps too narrow for decap.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# ROOM FOR LATE DIODES
# Antenna repair after detailed routing places its diodes in free sites, and with every gap
# closed it stopped the flow (DPL-0036). The four-site decap cells are taken out again, and the
# final fill closes whatever gaps no diode takes.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_decap_4" } {
    odb::dbInst_destroy $inst
  }
}
global_connect
