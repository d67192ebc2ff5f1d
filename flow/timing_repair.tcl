source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/rebuffer.tcl
read_db $::env(OUT_DIR)/7_cts.odb

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl

# Repair treats scan_en and test_mode as live, so that shift paths get hold repair too, and the reset inputs keep the
# hold checks that the shift mode makes (-0.035 ns on cfg_rst_n in run 13b).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
set_max_transition $repair_max_transition [current_design]
estimate_parasitics -placement

# DESIGN RULES
repair_design -max_wire_length $repair_max_wire_length -cap_margin $repair_cap_margin

# SETUP
if {$setup_repair_passes > 0} {
    repair_timing -setup -setup_margin $setup_margin -max_passes $setup_repair_passes -repair_tns 100
}

# REBUFFER CHAINS
if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
}

# HOLD
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORT
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source $::env(FLOW_DIR)/stage_report.tcl
stage_report 8_timing_repair

write_db $::env(OUT_DIR)/8_timing_repair.odb
