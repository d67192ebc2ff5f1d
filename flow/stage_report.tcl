source $::env(FLOW_DIR)/clock_arrival.tcl

# STAGE REPORT
# Worst setup and hold slack and total negative slack at each corner, then slew, capacitance and fanout.
proc stage_report {stage} {
    file mkdir $::env(OUT_DIR)/reports
    set report [open $::env(OUT_DIR)/reports/$stage.txt w]
    puts $report [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner $::corners {
        puts $report [format "%-6s %10.3f %12.1f %10.3f %12.1f" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    puts $report ""
    puts $report "max slew violations [sta::max_slew_violation_count]"
    puts $report "max capacitance violations [sta::max_capacitance_violation_count]"
    # OpenSTA's fanout count crashed once global routing had run (run 12) and after inserted clock buffers, so the
    # database counts nets with more loads than the kit's limit of 8.
    set over 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 9} {
            incr over
        }
    }
    puts $report "nets over fanout 8: $over"
    puts $report [format "worst clock pin slew %.0f ps at %s" {*}[register_clock_slew clk]]
    close $report
    puts [exec cat $::env(OUT_DIR)/reports/$stage.txt]
    report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end \
        > $::env(OUT_DIR)/reports/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end \
        >> $::env(OUT_DIR)/reports/${stage}_paths.txt
    # The worst thousand setup endpoints, to follow the same paths from stage to stage and into sign-off.
    report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -format end \
        > $::env(OUT_DIR)/reports/${stage}_endpoints.txt
}
