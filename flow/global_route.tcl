source flow/lib.tcl
source flow/repair.tcl
set ::MODE func
set ::clock_tree_built 1
read_stage cts
apply_dont_use

# layers, with the lower layers kept freer since pin access crowds them
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose

# repair against the routed estimate. A second round repairs what the first one's legalization and
# eviction from the blocks moved; the antennas come once the routes stand.
# a repair buffer on a route beside an sram can stand further from a row than placement allows
proc legalize_after_repair {} {
  if {[info exists ::route_legalize_displacement]} {
    detailed_placement -max_displacement $::route_legalize_displacement
  } else {
    detailed_placement -max_displacement $::legalize_displacement
  }
}
foreach round {1 2} {
  estimate_parasitics -global_routing
  puts "repair round $round"
  report_worst_slack -max -digits 3
  global_route -start_incremental
  repair_design_margins
  # the resizer legalizes on its own during timing repair, which fails on a wire buffer left on a
  # block, so those leave first
  if {[evict_from_blocks]} {
    legalize_after_repair
  }
  # rebuffer chains stay: removing buffers once the router holds routes can crash it in grt's
  # removeNet, and a chain still shows its whole delay in the report
  repair_timing -setup -repair_tns 100 -max_passes 30
  if {![info exists route_test_paths] || $route_test_paths} {
    repair_test_paths
  }
  evict_from_blocks
  legalize_after_repair
  # the incremental router gives up on a few crowded spots near the new buffers, which a full
  # route clears
  global_route -end_incremental -allow_congestion
  global_route -congestion_iterations 50 -congestion_report_file $out/congestion_repair_$round.rpt -verbose
}
repair_antennas -iterations 5 -ratio_margin $antenna_margin
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/global_route.odb
