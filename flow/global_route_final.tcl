source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/rebuffer.tcl
read_db $::env(OUT_DIR)/9_global_route_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/global_route_setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# REBUFFER CHAINS
remove_rebuffer_chains

# GLOBAL ROUTE
file mkdir $::env(OUT_DIR)/reports
set congestion_report $::env(OUT_DIR)/reports/congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations $global_route_iterations -congestion_report_file $congestion_report
stop_on_overflow $congestion_report
check_placement -verbose

# Detailed routing starts only with setup nearly met on the global routes.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
stage_report 9_global_route_repaired
set global_route_slack [sta::worst_slack -corner slow -max]
puts [format "global route: setup %.3f ns at the slow corner" $global_route_slack]
if {$global_route_slack < -$route_slack_gate} {
    write_db $::env(OUT_DIR)/9_global_route_unmet.odb
    error [format "setup misses by %.3f ns on global routes, more than %.2f" $global_route_slack $route_slack_gate]
}

# ANTENNAS
if {$antenna_iterations > 0} {
    repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
}
check_antennas -report_file $::env(OUT_DIR)/reports/antenna_global_route.rpt

# FILL
# Fill cells go in before detailed routing and only plain fill, because the decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(OUT_DIR)/9_global_route.odb

# REPORT
estimate_parasitics -global_routing
stage_report 9_global_route
