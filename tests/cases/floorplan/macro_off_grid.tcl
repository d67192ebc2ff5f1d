# expect: u_mask.u_sram is off the placement grid
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_mask* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 100}] $y
        $inst setPlacementStatus FIRM
    }
}
