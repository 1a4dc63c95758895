# Layout picture
source flow/lib/load.tcl

read_db $out/$::env(STAGE).odb
save_image -width 1200 $out/$::env(STAGE).png
