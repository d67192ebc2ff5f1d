source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/$::env(ECO_DB)

# EXTRACTION
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(OUT_DIR)/reports/$::env(ECO_SPEF)
