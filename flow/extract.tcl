source flow/lib.tcl
# extraction of a routed database in a session of its own, each corner's capacitance scaled as
# sign-off scales it: the change stage reads the SPEF files, since extraction inside its session
# left wires that the detailed router then refused (DRT-1010, non-orthogonal wire)
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
foreach corner $corners {
  adjust_rc -cc_factor [dict get $rc_scale $corner] -gndc_factor [dict get $rc_scale $corner]
  write_spef $out/$::env(EXTRACT_NAME)_$corner.spef
}
