source flow/lib.tcl
read_db $out/eco.odb

# hand-off views of the routed level
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# extracted wires for flat timing, power and the views; the kit has one rule file for every corner,
# and the slow and fast corners scale its capacitance as sign-off does (1.12 and 0.88)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/final.spef
adjust_rc -cc_factor [dict get $rc_scale slow] -gndc_factor [dict get $rc_scale slow]
write_spef $out/final_slow.spef
# each adjust_rc scales the extracted values, not the last adjusted ones
adjust_rc -cc_factor [dict get $rc_scale fast] -gndc_factor [dict get $rc_scale fast]
write_spef $out/final_fast.spef
