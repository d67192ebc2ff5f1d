# expect: pin pe_fill_valid is on Metal2, expected Metal4
set bterm [$block findBTerm pe_fill_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
place_pin -pin_name pe_fill_valid -layer Metal2 -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
