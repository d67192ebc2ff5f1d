source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/7_cts.odb

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Repair treats scan_en and test_mode as live, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# DESIGN RULES
repair_design

# SETUP
if {$setup_repair_passes > 0} {
    repair_timing -setup -max_passes $setup_repair_passes -repair_tns 100
}

# HOLD
set hold_options [list -hold_margin $hold_margin]
if {$hold_allows_setup_loss} {
    lappend hold_options -allow_setup_violations
}
repair_timing -hold {*}$hold_options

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
