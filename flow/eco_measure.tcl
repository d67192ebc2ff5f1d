source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/10_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# EXTRACTION
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(OUT_DIR)/reports/routed.spef

# SLACK
# Setup is the func mode's. Hold is taken with scan_en and test_mode live, so that shift paths count too.
set setup_slack [sta::worst_slack -corner slow -max]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set hold_slack [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
set rule_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set summary [open $::env(OUT_DIR)/reports/routed_slack.txt w]
puts $summary [list $setup_slack $hold_slack $rule_misses]
close $summary
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
    > $::env(OUT_DIR)/reports/routed_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(OUT_DIR)/reports/routed_paths.txt
