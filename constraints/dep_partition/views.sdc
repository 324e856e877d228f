set clk_period 10.0
set timing_views 1
source [file join [file dirname [info script]] partition.sdc]
