source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/8_timing_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl

source $::env(FLOW_DIR)/global_route_setup.tcl

# CLOCK RULES
# The tree builder gives its upper nets double spacing. Global routing then drops that rule one net at a time, with a
# full round of iterations each, so every clock net is routed at the default rule from the start.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# GLOBAL ROUTE
file mkdir $::env(OUT_DIR)/reports
set congestion_report $::env(OUT_DIR)/reports/congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations $global_route_iterations -congestion_report_file $congestion_report \
    -verbose

stop_on_overflow $congestion_report
source $::env(FLOW_DIR)/stage_report.tcl
estimate_parasitics -global_routing
stage_report 9_global_route_before_repair

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Placement estimates missed the routed wires by 2 to 4 ns (run 13b), so slew, capacitance, setup and hold are
# repaired again on the global routes. Hold covers both modes: scan_en and test_mode are live and the reset inputs
# keep their hold checks, which only the func mode waives.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
set_max_transition $repair_max_transition [current_design]
estimate_parasitics -global_routing
repair_design -max_wire_length $repair_max_wire_length -cap_margin $repair_cap_margin
# Each repair is followed by a full global route. The incremental route of the 4,334 buffers of run 14b had not
# finished after 80 minutes. A full route of the same database took 7 minutes and left 102 overflowed gcells,
# where the stage stops.
detailed_placement
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations $global_route_iterations -congestion_report_file $congestion_report
stop_on_overflow $congestion_report

estimate_parasitics -global_routing
# Setup repair of 10,017 failing endpoints on global-route parasitics had made no reported progress after 20 minutes
# (run 16), so it runs only where setup is within the gate.
if {[sta::worst_slack -corner slow -max] > -$route_setup_repair_window} {
    repair_timing -setup -setup_margin $route_setup_margin -max_passes $setup_repair_passes -repair_tns 100
} else {
    puts "global route: setup repair skipped, setup is worse than -$route_setup_repair_window ns"
}
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin
detailed_placement
optimize_mirroring

# The rebuffer chains go in a session of its own, because removing them where the router had routed crashed it
# (run 19).
write_db $::env(OUT_DIR)/9_global_route_repair.odb
