source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/5_global_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# REPAIR
# Repair treats scan_en and test_mode as live nets so that their fanout trees get buffered. The modes hold them constant only at sign-off.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
buffer_ports

# Gain-based buffering builds fanout trees sized to their loads. The default left ladders of sg13g2_buf_1 that cost
# 0.4 to 1.2 ns a stage on the decide and fill paths (run 09). The tool marks the option deprecated but still applies it.
repair_design -buffer_gain 4.0

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DIR)/6_detail_place.odb
