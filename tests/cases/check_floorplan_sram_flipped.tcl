# Partition with its south-west SRAM turned to R0, pins away from the band
set sram [[ord::get_db_block] findInst u_sram_a_hi.u_sram]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM
