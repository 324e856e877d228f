source $::env(COMMON_FLOW)/fastroute.tcl

# PORT CHANNEL
# Every pin wire climbs the 40 um channel on Metal2 or Metal4, the only way north between the
# banks, and takes nearly every track of both layers there. Any derating of them overflowed the
# channel at global route (381 overflows at 0.15 on Metal2), and a region adjustment over the
# channel alone raised the Metal2 capacity of the whole die 36-fold, so both layers keep their full
# capacity everywhere.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal4 0.0
