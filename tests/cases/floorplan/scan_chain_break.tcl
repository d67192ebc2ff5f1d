# expect: chain 3 breaks after 0 flops
set net [[$block findBTerm {scan_in[3]}] getNet]
for {set step 0} {$step < 20} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            return
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
