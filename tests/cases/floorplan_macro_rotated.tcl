# fbm_hi turned so that its pins face away from the engine
# Expect: orientation: u_bift/u_fbm_hi/u_ram is MX
set inst [[ord::get_db_block] findInst u_bift/u_fbm_hi/u_ram]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM
