# STAGE REPORT
# Worst setup and hold slack and total negative slack at each corner, then slew, capacitance and fanout.
proc stage_report {stage {count_fanout 1}} {
    file mkdir $::env(OUT_DIR)/reports
    set report [open $::env(OUT_DIR)/reports/$stage.txt w]
    puts $report [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner {slow fast} {
        puts $report [format "%-6s %10.3f %12.1f %10.3f %12.1f" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    puts $report ""
    puts $report "max slew violations [sta::max_slew_violation_count]"
    puts $report "max capacitance violations [sta::max_capacitance_violation_count]"
    # OpenSTA's fanout count crashed once global routing had run (run 12), so later stages leave fanout to sign-off.
    if {$count_fanout} {
        puts $report "max fanout violations [sta::max_fanout_violation_count]"
    }
    close $report
    puts [exec cat $::env(OUT_DIR)/reports/$stage.txt]
    report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end \
        > $::env(OUT_DIR)/reports/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end \
        >> $::env(OUT_DIR)/reports/${stage}_paths.txt
}
