set ::env(TIMING_VIEW) 1
source flow/lib.tcl
# the flow's own repair targets stay out of the views
unset ::flow_targets
set corner [lindex $corners 0]
read_db $out/final.odb

# functional constraints of the routed block, with the engines' views of this corner
set ::MODE func
set ::clock_tree_built 1

# The SDC's port drivers are skipped, because write_timing_model folds a driver into every arc.
rename set_driving_cell set_driving_cell_as_written
proc set_driving_cell {args} {}
read_sdc flow/$level/constraints.sdc
rename set_driving_cell {}
rename set_driving_cell_as_written set_driving_cell

# test_mode stays low, as in the engine's views: with the reset bypass open, rst_n would reach every
# register and take the shift-mode setup. scan_en is released so that the scan ports keep their
# arcs, at the top and at the engines' pins.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {u_engine*/scan_en}]

read_spef [expr {$corner eq "typ" ? "$out/final.spef" : "$out/final_$corner.spef"}]
write_timing_model -library_name ${top}_$corner $::env(VIEW_OUT)/${top}_$corner.lib
