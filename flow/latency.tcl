# SRAM CLOCK LEAD
# The tree will feed bank clock pins 0.9 ns and the tag stack 0.45 ns ahead of the registers. Until then the flow models the lead on ideal clocks, outside the signed-off SDC.
foreach {master lead} {RM_IHPSG13_1P_256x64_c2_bm_bist 0.9 RM_IHPSG13_1P_64x64_c2_bm_bist 0.45} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "lib_pin_name == A_CLK"]
    if {[llength $pins] == 0} {
        error "no A_CLK pins of $master"
    }
    set_clock_latency -[expr {$lead}] $pins
}
