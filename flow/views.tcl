set ::env(TIMING_VIEW) 1
source flow/lib.tcl

# views of the routed engine come from its extracted wires and built tree; the placed engine's,
# which the top can start from, from estimates
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_stage $stage

# test_mode is held low for the views: with the reset bypass open, rst_n would reach every register
# and give the pin a 3.9 ns setup that only shift mode, at 40 ns, has; scan_en stays free, so the
# scan ports keep their arcs
set_case_analysis 0 [get_ports test_mode]
set corner [lindex $corners 0]
if {$stage eq "final"} {
  # each corner's extracted wires, scaled as sign-off scales them
  read_spef [expr {$corner eq "typ" ? "$out/final.spef" : "$out/final_$corner.spef"}]
} else {
  estimate_parasitics -placement
}

# Fillers add to the area that the model gives the block but not to its timing. They go first, so
# that the view is the same whether the database holds them or not: clean-signoff-5's engine was
# written once without them and once with them, and only the area differed.
remove_fillers
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
