# Partition with its north-east SRAM moved 6 um east
set sram [[ord::get_db_block] findInst u_sram_b_lo.u_sram]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + [ord::microns_to_dbu 6.0]}] $y
