# OpenRCX parasitics of the partition's routed database before its ECO, for the early timing views that the top's
# stages up to detailed routing read (scripts/signoff/levels.sh). EARLY_DIR holds 5_route_pre_eco.odb.
read_db $::env(EARLY_DIR)/5_route_pre_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EARLY_DIR)/5_route_pre_eco.spef
exit
