# HAND-OFF VIEWS OF ONE LEVEL
# Run by flow/handoff.mk through the flow's 'run' target, so that the flow's own Liberty lists, with CORNERS set to
# one corner, are loaded. Reads RESULTS_DIR/6_final.odb and writes into HANDOFF_DIR, by HANDOFF_STEP:
#   views     the Liberty view of CORNERS (one corner a session, since with several loaded the fast view takes the
#             slow corner's clock-to-output), from VIEWS_SDC, which leaves out the clock ports' driving cells, and
#             the flow's final parasitics (6_final.spef), as the partition's views for the top are written
#   abstract  the LEF abstract (pins, supply pins, obstructions) and the Verilog netlists without and with supply pins
#   sdc       the constraints of HANDOFF_MODE (CONSTRAINTS_DIR/MODE.sdc) written out whole by OpenSTA, so that the
#             file stands alone. Port budgets count from the register nearest the clock's mean arrival, which the
#             constraints find on this layout (slow and fast corners loaded, as in the flow, with 6_final.spef); the
#             written file names that register's clock pin as -reference_pin.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
file mkdir $out

switch $::env(HANDOFF_STEP) {
  views {
    if { [llength $::env(CORNERS)] != 1 } {
      utl::error FLW 990 "the views are written one corner a session, not for '$::env(CORNERS)'"
    }
    set corner $::env(CORNERS)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/6_final.spef
    # write_timing_model counts source latency into the model, so it is set to zero.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $corner $out/${name}_$corner.lib
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_verilog $out/$name.v
    write_verilog -include_pwr_gnd $out/${name}_pg.v
  }
  sdc {
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS_DIR)/$::env(HANDOFF_MODE).sdc
    write_sdc -no_timestamp $out/${name}_$::env(HANDOFF_MODE).sdc
  }
  default {
    utl::error FLW 991 "unknown hand-off step '$::env(HANDOFF_STEP)'"
  }
}
