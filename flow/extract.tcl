source $::env(LEVEL_KIT)
read_db $::env(EXTRACT_DB)

# This session only extracts, because extraction drops the router's patch
# wires from the loaded database, and a later route on it breaks those nets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
