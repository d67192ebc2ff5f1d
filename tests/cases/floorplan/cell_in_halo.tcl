# expect: lies in the halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [regexp {bank[^0-9]*0[^0-9]} [$inst getName]]} {
        set bank $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
        set box [$bank getBBox]
        $inst setLocation [expr {[$box xMin] + 20160}] [expr {[$box yMin] - 3780}]
        break
    }
}
