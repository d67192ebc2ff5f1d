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

# Timing-driven global placement has already buffered the high fanout nets, so gain buffering here only added area
# (run 10). Repair works to the flow's tighter transition and wire length.
set_max_transition $repair_max_transition [current_design]
repair_design -max_wire_length $repair_max_wire_length

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DIR)/6_detail_place.odb
