# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the supply pins. The top feeds them from TopMetal2, and their current
# crosses the partition north to south, so each rail takes over a fifth of the layer.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The rails reach TopMetal1 through via stacks of 20 ohm cuts, which set the drop. Straps of 11 um
# every 50 um gave an estimated 1.1%; 5.5 um every 25 um doubles the stacks and gave 0.24%.
add_pdn_stripe -grid core -layer TopMetal1 -width 5.5 -spacing 7.0 -pitch 25.0 -offset 7.0 \
  -extend_to_boundary

# A via stack as wide as the strap would close the Metal2 and Metal4 tracks under it at every rail.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# BANK GRID
# The banks' supply pins run north-south on Metal4; Metal5 stripes cross them and reach TopMetal1.
define_pdn_grid -name banks -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
