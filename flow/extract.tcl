# parasitics of a routed database, written as SPEF only; the database is not written again
read_db $::env(VSDB_EXTRACT_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VSDB_EXTRACT_SPEF)
