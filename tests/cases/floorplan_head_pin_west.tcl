# A head data pin moved to the west edge
# Expect: side: head_data[0] is on the west edge
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm {head_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
$bpin setPlacementStatus NONE
odb::dbBox_create $bpin $layer 0 1000 960 1096
$bpin setPlacementStatus PLACED
