# LAYER PARASITICS FOR ESTIMATES
# Capacitance per micron fitted to the routed and extracted top (run top8, 2,909 nets, R squared 0.97), scaled
# for each corner as sign-off's extraction scales it. The platform's Metal5 value is 2.4 times below the
# extraction, so its estimates read the spine's long nets up to 1 ns fast. Resistance stays the platform's.
source $::env(PLATFORM_DIR)/setRC.tcl
set layer_rc {
  Metal2 2.53519E-03 1.570E-04
  Metal3 1.54329E-03 1.905E-04
  Metal4 6.31424E-04 1.624E-04
  Metal5 6.84051E-04 2.036E-04
}
foreach corner $::env(CORNERS) {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr { $capacitance * $scale }]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr { 1.85E-04 * $scale }]
}
