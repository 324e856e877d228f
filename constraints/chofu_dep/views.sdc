# Constraints of the top's Liberty views for hand-off (make handoff): functional mode, without the clock ports'
# driving cells, as the partition's views.sdc.
set timing_views 1
source [file join [file dirname [info script]] func.sdc]
