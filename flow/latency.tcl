# SRAM CLOCK LEAD
# The tree feeds the bank clock pins bank_clock_lead and the tag stack tag_clock_lead ahead of the registers. Until
# then the flow models the lead on ideal clocks, outside the signed-off SDC.
foreach {master lead} [list RM_IHPSG13_1P_256x64_c2_bm_bist $bank_clock_lead RM_IHPSG13_1P_64x64_c2_bm_bist $tag_clock_lead] {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "lib_pin_name == A_CLK"]
    if {[llength $pins] == 0} {
        error "no A_CLK pins of $master"
    }
    set_clock_latency -[expr {$lead}] $pins
}
