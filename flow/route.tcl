source flow/lib.tcl
read_db $out/global_route.odb
read_sdc flow/$level/constraints.sdc

# fill first, which routes clean; decap cells stay out
filler_placement $fill_cells
global_connect

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route \
  -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# the first detailed route is kept: in clean-signoff-5 the top's first antenna round stopped at its
# guides (DRT-0218, a guide not connected to net7342) after a first detailed route of 2 h 35 min,
# whose routes the failed stage then took with it
write_db $out/route_first.odb

# antennas the router left get diodes and another detailed route, three rounds at most. A level
# with hardened blocks (the top) keeps every net's guides through each round (flow/antenna_round.tcl:
# with the guides that the repair routes again, its detailed route stalled). The engine, whose
# routes engine-signoff-5 signed off, keeps the repair it was built with.
source flow/antenna_round.tcl
# ROUTE_ANTENNA_ROUNDS in the environment sets another number of rounds, for a trial run
set antenna_rounds [expr {[info exists ::env(ROUTE_ANTENNA_ROUNDS)] ? $::env(ROUTE_ANTENNA_ROUNDS) : 3}]
for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
  remove_fillers
  if {[llength $hard_blocks]} {
    antenna_round_keep_guides
  } else {
    repair_antennas -iterations 5 -ratio_margin $antenna_margin
  }
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
# what the last round left, for the record
puts "antenna nets after the last round: [check_antennas -report_file $out/antenna_final.rpt]"

write_db $out/route.odb
