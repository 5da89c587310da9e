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

# extraction reaches timing only through a SPEF
extract_parasitics -ext_model_file $rules
write_spef $out/eco_before.spef
read_spef $out/eco_before.spef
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
detailed_placement -max_displacement $legalize_displacement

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
# the router can't read back its own off-grid pin access on macro and port pins (DRT-1010), so
# every net on an SRAM pin or a port is routed again as well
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

extract_parasitics -ext_model_file $rules
write_spef $out/eco.spef
read_spef $out/eco.spef
puts "after the change"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $out/eco.odb
