source flow/lib.tcl
read_db $out/final.odb

# the block uses every layer up to TopMetal2, so each one is closed over the whole outline and
# only the pins stay open
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$top.lef
