# ==============================================================================
# parasitics.tcl : extracted SPEF of the routed block
# ==============================================================================

read_db $::env(VIEW_DB)

# The PDK's rules hold a single model, so every corner selects model 0
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
