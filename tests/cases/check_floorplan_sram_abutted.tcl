# Derivative partition with the back-to-back pair abutted: u_sram_b_lo moved
# up against u_sram_a_hi
set block [ord::get_db_block]
set upper [$block findInst u_sram_a_hi.u_sram]
set lower [$block findInst u_sram_b_lo.u_sram]
set height [expr {[[$lower getBBox] yMax] - [[$lower getBBox] yMin]}]
$lower setPlacementStatus PLACED
$lower setLocation [[$lower getBBox] xMin] [expr {[[$upper getBBox] yMin] - $height}]
$lower setPlacementStatus FIRM
