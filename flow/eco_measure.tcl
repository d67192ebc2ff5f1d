source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/$::env(ECO_DB)

# EXTRACTION
# The kit's technology LEF gives Via3 no resistance. Sign-off takes 20 ohm for it, as for the other vias.
[[ord::get_db_tech] findLayer Via3] setResistance 20.0
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(OUT_DIR)/reports/$::env(ECO_SPEF)
