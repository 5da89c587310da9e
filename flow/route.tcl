source flow/lib.tcl
read_db $out/global_route.odb
read_sdc flow/$level/constraints.sdc

# fill first, which routes clean; decap cells stay out
filler_placement $fill_cells
global_connect

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
  -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# antennas the router left get diodes and another round, three rounds at most. A level with hardened
# blocks (the top) repairs on the detailed routes with one iteration (GRT-0121) and diodes only: with
# jumpers as well, its detailed route after the first round stalled for 64 iterations on TopMetal1,
# Metal4 and Metal5 shorts and spacing (9 left at the end), the layers that jumpers move wires onto.
# The engine, whose routes engine-signoff-5 signed off, keeps the repair it was built with.
set antenna_repair [expr {[llength $hard_blocks] ? {-iterations 1 -diode_only} : {-iterations 5}}]
# ROUTE_ANTENNA_ROUNDS in the environment sets another number of rounds, for a trial run
set antenna_rounds [expr {[info exists ::env(ROUTE_ANTENNA_ROUNDS)] ? $::env(ROUTE_ANTENNA_ROUNDS) : 3}]
for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
  remove_fillers
  repair_antennas {*}$antenna_repair -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
# what the last round left, for the record
puts "antenna nets after the last round: [check_antennas -report_file $out/antenna_final.rpt]"

write_db $out/route.odb
