source flow/lib.tcl
read_db $out/route.odb

# hand-off views of the routed level
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# extracted wires for flat timing and power; the kit has one rule file for every corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/final.spef
