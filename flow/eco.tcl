source flow/lib.tcl
source flow/repair.tcl

# engineering change on the routed level: slew, capacitance and setup repaired against the
# extracted wires, then only the touched nets are routed again
set ::MODE func
set ::clock_tree_built 1
read_db $out/route.odb
read_sdc flow/$level/constraints.sdc
set_parasitics
apply_dont_use
set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# extraction reaches timing only through a SPEF; each corner's capacitance is scaled as sign-off
# scales it
proc read_extracted {name} {
  global rules out corners rc_scale
  extract_parasitics -ext_model_file $rules
  foreach corner $corners {
    adjust_rc -cc_factor [dict get $rc_scale $corner] -gndc_factor [dict get $rc_scale $corner]
    write_spef $out/${name}_$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $out/${name}_$corner.spef
  }
}
read_extracted eco_before
puts "before the change"
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells as they stand, to find what the repair adds, resizes or moves
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -repair_tns 100 -max_passes $eco_passes
if {![info exists route_test_paths] || $route_test_paths} {
  repair_test_paths
}
# only new and resized cells move: every other placed cell is locked while legalizing
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]
      || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net on a new, resized or moved cell loses its wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# the router could not read back its own off-grid pin access on macro and port pins (DRT-1010), so
# a level can have every net on an SRAM pin or a port routed again as well
if {![info exists eco_reroute_pin_nets]} {
  set eco_reroute_pin_nets 1
}
if {$eco_reroute_pin_nets} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "nets routed again: [dict size $touched], wires removed: $rewired"
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt

filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $out/eco_antenna.rpt] > 0} {incr round} {
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

read_extracted eco
puts "after the change"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $out/eco.odb
