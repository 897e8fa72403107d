# fbm_lo moved 5 um off the west edge, which leaves a short row without taps
# Expect: neither flush nor 14 um away
set inst [[ord::get_db_block] findInst u_bift/u_fbm_lo/u_ram]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 5 * $dbu}] $y
$inst setPlacementStatus FIRM
