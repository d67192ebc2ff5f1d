# expect: pin pb_req_valid is
set bpin [lindex [[$block findBTerm pb_req_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set moved [list [expr {[$box xMin] + 4800}] [$box yMin] [expr {[$box xMax] + 4800}] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm pb_req_valid]]
odb::dbBox_create $bpin $layer {*}$moved
$bpin setPlacementStatus PLACED
