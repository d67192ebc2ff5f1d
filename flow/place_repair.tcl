source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/6_detail_place.odb
read_sdc $::env(SDC_FILE)
set_max_transition $repair_max_transition [current_design]
source $::env(FLOW_DIR)/latency.tcl
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

# SETUP REPAIR
# Placement builds fanout trees from the smallest buffer, so sizing and rebuffering are judged here before the clock tree.
report_wns
repair_timing -setup -skip_pin_swap -max_passes 60
report_wns
report_tns

# LEGALIZE
detailed_placement
check_placement -verbose

write_db $::env(OUT_DIR)/6_1_place_repair.odb
