# Parasitics of the routed base database for the eco stage
#
# Extraction drops the router's patches from the wires, so it runs in a
# session of its own and the eco session reads only the SPEF.

read_db $::env(ECO_BASE)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco_before.spef
