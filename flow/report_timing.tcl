source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/$::env(STAGE_DB)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/latency.tcl
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

set report $::env(OUT_DIR)/timing_[file rootname $::env(STAGE_DB)].txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
puts [exec head -4 $report]
