# Setup repair strung up to 60 rebuffer cells in a row on side paths of the C2 decision, 5.5 ns on one path (run 16).
# A rebuffer that drives only another rebuffer goes. An empty list would strip every buffer, the tree's too.
proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads [lmap load [[$iterm getNet] getITerms] {
                expr {[$load isOutputSignal] ? [continue] : [[$load getInst] getName]}}]
            if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
                lappend chained [$inst getName]
            }
        }
    }
    puts "rebuffer chains: [llength $chained] cells removed"
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}
