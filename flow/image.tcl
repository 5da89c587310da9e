source flow/lib.tcl
read_db $out/place.odb
save_image -resolution 1.0 $out/place.png
