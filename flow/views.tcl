set ::env(TIMING_VIEW) 1
source flow/lib.tcl
read_stage place
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
