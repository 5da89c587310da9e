source flow/lib.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $out/$stage.odb

# about 400 pixels high
save_image -resolution [expr {$die_height / 400.0}] $out/$stage.png
