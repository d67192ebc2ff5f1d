# expect: overlap
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_tag0* [$inst getName]]} {
        set tag0 $inst
    }
    if {[[$inst getMaster] isBlock] && [string match *u_tag1* [$inst getName]]} {
        set tag1 $inst
    }
}
lassign [$tag0 getLocation] x y
$tag1 setPlacementStatus PLACED
$tag1 setLocation $x [expr {$y - 20000}]
$tag1 setPlacementStatus FIRM
