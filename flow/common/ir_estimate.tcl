# STATIC IR ESTIMATE
# Power comes from the timer's default activity at the slow corner. Each supply is fed at its
# TopMetal1 pins, as the sign-off check feeds a partition.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_power -corner slow

foreach {net voltage} [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}
