source flow/lib.tcl
source flow/repair.tcl
set ::MODE func
read_stage place
apply_dont_use
set block [ord::get_db_block]

# a level with hard blocks has its own clock structure: root gates at the clock entry and a
# scripted branch to each block
if {[llength $hard_blocks]} {
  source flow/$level/clock.tcl
} else {
  # sram clock pins leave the tree and come back on an early tap, so that each sram is clocked
  # ahead of its capture registers
  set sram_taps {}
  foreach master $srams {
    foreach name [macros_of $master] {
      set pin [[$block findInst $name] findITerm A_CLK]
      lappend sram_taps [list $pin [$pin getNet]]
      $pin disconnect
    }
  }

  # tree
  set_wire_rc -clock -layer Metal4
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none
  set_parasitics

  # sram taps: one buffer chain from each sram's own clock net, placed beside the sram's clock pin
  foreach tap $sram_taps {
    lassign $tap pin root
    set inst [$pin getInst]
    set net $root
    for {set stage 0} {$stage < $sram_tap_buffers} {incr stage} {
      set name "sram_tap_[$inst getName]_$stage"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_buffer] $name]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "${name}_clk"]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      set box [$inst getBBox]
      set pin_box [$pin getBBox]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
    }
    $pin connect $net
  }
}
global_connect
detailed_placement -max_displacement $legalize_displacement

# setup repair on the built tree, with the port budgets taken again from the registers' mean arrival
set ::clock_tree_built 1
read_sdc flow/$level/constraints.sdc
estimate_parasitics -placement
puts "mean clock arrival: [mean_clock_arrival clk slow] ns slow, [mean_clock_arrival clk fast] ns fast"
report_clock_skew -digits 3
repair_timing -setup -repair_tns 100 -max_passes 200
remove_rebuffer_chains
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

estimate_parasitics -placement
report_stage
write_db $out/cts_tree.odb
