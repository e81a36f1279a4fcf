read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# settings 1 back at R0, its read port north
set sram [$block findInst u_settings1.u_sram]
set location [$sram getLocation]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation {*}$location
$sram setPlacementStatus FIRM

write_db $::env(CASE_OUTPUT)
