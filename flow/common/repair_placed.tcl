# SETUP REPAIR AT PLACEMENT
# The stock flow repairs setup only after the clock tree; a first pass here keeps placement judged
# on repaired paths. Detailed placement follows and legalizes the changes.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
