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
repair_design

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DIR)/6_detail_place.odb
