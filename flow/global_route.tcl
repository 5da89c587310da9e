source flow/lib.tcl
source flow/repair.tcl
set ::MODE func
set ::clock_tree_built 1

# the level's steps: a repair round, or antenna repair with the routes as they stand (the resize
# step is described where it runs). Diodes load the nets they sit on, so a
# level whose long nets take many of them repairs once more after them, and then repairs the
# antennas of the new routes. The resizer refuses to start again in the session that repaired the
# antennas (EST-0104, inconsistent parasitics state), so each antenna repair that other steps
# follow ends a session, and the next session (ROUTE_PART=2, 3) reads its database and starts with
# a full route.
if {![info exists route_repair_steps]} {
  set route_repair_steps {repair repair antennas}
}
set part [expr {[info exists ::env(ROUTE_PART)] ? $::env(ROUTE_PART) : 1}]
set sessions {}
set first 0
foreach index [lsearch -all $route_repair_steps antennas] {
  if {$index < [llength $route_repair_steps] - 1} {
    lappend sessions [list $first $index]
    set first [expr {$index + 1}]
  }
}
lappend sessions [list $first [expr {[llength $route_repair_steps] - 1}]]
if {$part > [llength $sessions]} {
  puts "no steps for session $part"
  exit
}
lassign [lindex $sessions [expr {$part - 1}]] first last

if {$part == 1} {
  read_stage cts
} else {
  read_stage global_route_[expr {$part - 1}]
}
apply_dont_use

# an sram output that faces a channel holding no cells keeps its whole wire to the channel's end, so
# its net is routed with wider spacing, which lowers its coupling
if {$part == 1 && [info exists channel_ndr_spacing]} {
  set block [ord::get_db_block]
  create_ndr -name channel_spacing -spacing $channel_ndr_spacing
  set spaced 0
  foreach blockage [$block getBlockages] {
    set k [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found || $x < [$k xMin] || $x > [$k xMax]} continue
        if {abs($y - [$k yMax]) > [ord::microns_to_dbu 2.0] && abs($y - [$k yMin]) > [ord::microns_to_dbu 2.0]} continue
        [$iterm getNet] setNonDefaultRule [$block findNonDefaultRule channel_spacing]
        incr spaced
      }
    }
  }
  puts "channel spacing on $spaced sram output nets"
}

# a level with hardened blocks puts diodes at their edges ahead of routing
if {$part == 1 && [info exists block_diode_cell]} {
  source flow/block_diodes.tcl
  add_block_diodes
  global_connect
  detailed_placement -max_displacement $legalize_displacement
  check_placement -verbose
}

# layers, with the lower layers kept freer since pin access crowds them
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/congestion_part$part.rpt -verbose

# repair against the routed estimate. A second round repairs what the first one's legalization and
# eviction from the blocks moved; the antennas come once the routes stand.
if {![info exists route_setup_margin]} {
  set route_setup_margin 0.0
}
# a repair buffer on a route beside an sram can stand further from a row than placement allows
proc legalize_after_repair {} {
  if {[info exists ::route_legalize_displacement]} {
    detailed_placement -max_displacement $::route_legalize_displacement
  } else {
    detailed_placement -max_displacement $::legalize_displacement
  }
}
set steps [lrange $route_repair_steps $first $last]
set round [llength [lsearch -all [lrange $route_repair_steps 0 [expr {$first - 1}]] repair]]
foreach step $steps {
  if {$step eq "antennas"} {
    repair_antennas -iterations 5 -ratio_margin $antenna_margin
    continue
  }
  if {$step eq "resize"} {
    # after the last full route: the routes stay, and only the nets of new or resized cells and
    # their legalized neighbours are routed again, incrementally. Slew and capacitance are repaired
    # first, since that full route can take a repaired net a long way round (top-grt-8 ended global
    # route with 7 capacitance and 13 slew misses, and sign-off found them again); timing repair then
    # only sizes, with the level's margin
    estimate_parasitics -global_routing
    puts "resizing after the last full route"
    report_worst_slack -max -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    global_route -start_incremental
    repair_design_margins
    if {[evict_from_blocks]} {
      legalize_after_repair
    }
    if {![info exists route_resize_margin]} {
      set route_resize_margin 0.0
    }
    repair_timing -setup -repair_tns 100 -max_passes 30 -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning -setup_margin $route_resize_margin
    legalize_after_repair
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    continue
  }
  incr round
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
  # Buffers stay once the router holds routes. Removing one merges the routes of its two nets:
  # it can crash grt's removeNet, and on the engine at commit 9dddfd6 the first round merged a
  # fanout tree into one net whose estimate held the repair for 35 minutes at 36 GB without
  # progress. A chain still shows its whole delay in the report.
  repair_timing -setup -repair_tns 100 -max_passes 30 -skip_buffer_removal -setup_margin $route_setup_margin
  if {![info exists route_test_paths] || $route_test_paths} {
    repair_test_paths $route_setup_margin
  }
  evict_from_blocks
  legalize_after_repair
  # the incremental router gives up on a few crowded spots near the new buffers, which a full
  # route clears
  global_route -end_incremental -allow_congestion
  global_route -congestion_iterations 50 -congestion_report_file $out/congestion_repair_$round.rpt -verbose
}
global_connect
check_placement -verbose
if {$part < [llength $sessions]} {
  write_db $out/global_route_$part.odb
  exit
}

estimate_parasitics -global_routing
report_stage
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/global_route.odb
