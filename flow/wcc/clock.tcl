# core clock: root gates beside the entry, one scripted branch to each engine, and a tree for the
# top's own registers that is delayed until they see the edge with the engines' registers
set master_of {}
foreach name {branch_buffer delay_buffer clock_root_buffer sram_tap_buffer} {
  dict set master_of $name [[ord::get_db] findMaster [set $name]]
}
set row_height 3.78
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set entry_box [$clock_port getBBox]
set entry_y [ord::dbu_to_microns [expr {([$entry_box yMin] + [$entry_box yMax]) / 2}]]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master input x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  place_at $buffer $x $y
  return $output
}

proc gate_cell {gate} {
  return [[ord::get_db_block] findInst "$gate.u_cell"]
}

# root gates
# the engines' gates and the top units' gates stand in one column at the clock entry
set gate_x [expr {$core_x0 + 2.0}]
set index 0
foreach gate $root_gates {
  place_at [gate_cell $gate] $gate_x [expr {$entry_y + ($index - 3) * $row_height}]
  incr index
}

# top registers
# every other sink of the port leaves for the top's own root buffer, and the top units' gates
# follow it once the delay chain stands between them and the port
set top_root [odb::dbInst_create $block [dict get $master_of clock_root_buffer] clk_top_root]
[$top_root findITerm A] connect $port_net
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
[$top_root findITerm X] connect $top_net
place_at $top_root [expr {$gate_x + 12.0}] [expr {$entry_y - 5 * $row_height}]
set root_gate_pins {}
foreach gate $root_gates {
  lappend root_gate_pins [[gate_cell $gate] findITerm CLK]
}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $top_root} continue
  if {[lsearch -exact $root_gate_pins $iterm] >= 0} continue
  $iterm disconnect
  $iterm connect $top_net
}

# sram clock pins leave the tree and come back on a tap from their unit's gate, so that each
# sram is clocked ahead of its capture registers
set sram_taps {}
foreach master $srams {
  foreach name [macros_of $master] {
    set pin [[$block findInst $name] findITerm A_CLK]
    lappend sram_taps [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# engine branches
# each branch leaves its gate on a repeater and runs east at the engine pin's height, with
# repeaters at most branch_spacing apart in the top region and one in each channel it crosses;
# a branch that crosses fewer channels takes its missing stages beside its gate, so that every
# branch has the same number of stages
set engines [macros_of wcc_engine]
set engine_west {}
foreach engine $engines {
  lappend engine_west [ord::dbu_to_microns [[[$block findInst $engine] getBBox] xMin]]
}
set buffer_width [ord::dbu_to_microns [[dict get $master_of branch_buffer] getWidth]]
set top_start [expr {$gate_x + 24.0}]
set top_end [expr {[lindex $engine_west 0] - $buffer_width - 2.0}]
set top_stages [expr {int(ceil(($top_end - $top_start) / $branch_spacing))}]
set branch_nets {}
foreach engine $engines gate [lrange $root_gates 0 [expr {[llength $engines] - 1}]] {
  set index [lsearch $engines $engine]
  set pin [[$block findInst $engine] findITerm clk]
  set pin_box [$pin getBBox]
  set y [expr {[ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] + ($index - 2) * 2 * $row_height}]
  set stations [list $top_start]
  for {set pad [expr {$index + 1}]} {$pad < [llength $engines]} {incr pad} {
    lappend stations [expr {$top_start + ($pad - $index) * ($buffer_width + 1.0)}]
  }
  for {set stage 1} {$stage <= $top_stages} {incr stage} {
    lappend stations [expr {$top_start + $stage * ($top_end - $top_start) / $top_stages}]
  }
  for {set channel 1} {$channel <= $index} {incr channel} {
    lappend stations [expr {[lindex $engine_west $channel] - ($engine_channel + $buffer_width) / 2}]
  }
  set net [[[gate_cell $gate] findITerm GCLK] getNet]
  $pin disconnect
  lappend branch_nets [$net getName]
  set stage 0
  foreach x $stations {
    set net [add_buffer "clk_branch_${index}_$stage" [dict get $master_of branch_buffer] $net $x $y]
    lappend branch_nets [$net getName]
    incr stage
  }
  $pin connect $net
  puts "branch to $engine: $stage stages"
}

# top trees
# only the listed nets get a tree: the top root, the fabric clock and every gated net that is
# not an engine branch
set tree_nets [list clk_top [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_1 [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {[lsearch -exact $branch_nets [$net getName]] >= 0} continue
  lappend tree_nets [$net getName]
}
puts "tree nets: [llength $tree_nets]"
# the tree tool's own macro avoidance pushes buffers off an sram at the core edge and out of the
# die, where no legalization reaches them, so it is turned off and the legalizer moves them
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -no_obstruction_aware -clk_nets [join $tree_nets " "]
set_parasitics

# sram taps: the first stage beside the unit's gate, the rest beside the sram's clock pin
foreach tap $sram_taps {
  lassign $tap pin root
  set inst [$pin getInst]
  set driver [[$root getFirstOutput] getInst]
  set net $root
  for {set stage 0} {$stage < $sram_tap_buffers} {incr stage} {
    set name "sram_tap_[$inst getName]_$stage"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set box [expr {$stage == 0 ? [$driver getBBox] : [$pin getBBox]}]
    set net [add_buffer $name [dict get $master_of sram_tap_buffer] $net \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  $pin connect $net
}

# fanout
# the tree builder can leave a root or a gate driving more than the kit's fanout limit of eight
# (the fabric clock's root drove 16, the blend gate 9); every load of such a net moves behind one
# of a few new buffers, each taking the nearest loads, so that the net's sinks keep one stage count
proc split_wide_clock_nets {limit master} {
  set block [ord::get_db_block]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > $limit} {
      lappend wide [list $net $loads]
    }
  }
  foreach entry $wide {
    lassign $entry net loads
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    # loads in order along x, then cut into groups of near-equal size
    set placed {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {![llength $members]} continue
      set x 0
      set y 0
      foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
      }
      set x [ord::dbu_to_microns [expr {$x / [llength $members]}]]
      set y [ord::dbu_to_microns [expr {$y / [llength $members]}]]
      set name "clk_split_[$net getName]_$group"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set output [add_buffer $name $master $net $x $y]
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $output
      }
    }
    puts "clock net [$net getName]: [llength $loads] loads split behind $groups buffers"
  }
}
split_wide_clock_nets $clock_fanout_limit [[ord::get_db] findMaster $clock_split_buffer]

# balance
# the top's registers must see the edge when the engines' registers do, which is the engine pin's
# arrival plus the insertion delay in the engine's slow timing view; buffers go in ahead of the
# top root and the top units' gates until one more would overshoot
proc view_insertion {corner} {
  set file [open build/wcc_engine/wcc_engine_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text -> value]} {
    error "no max_clock_tree_path in the engine's $corner view"
  }
  return $value
}
# the mean of the early and late arrival at the pin, at the worst corner
proc pin_arrival {name} {
  set pin [get_pins $name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
proc engine_arrivals {} {
  global engines
  set arrivals {}
  foreach engine $engines {
    lappend arrivals [format %.3f [pin_arrival $engine/clk]]
  }
  return $arrivals
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set ::clock_tree_built 1
read_sdc flow/$level/constraints.sdc
set_propagated_clock [all_clocks]

# the branches are routed on TopMetal2, so their arrivals are estimated with its wire; the top's
# trees keep the flow's clock wire
set_wire_rc -clock -layer TopMetal2
estimate_parasitics -placement
set engine_pins [engine_arrivals]
set_parasitics
estimate_parasitics -placement
set insertion [view_insertion slow]
set target [expr {[mean $engine_pins] + $insertion}]
set delayed_pins [list [$top_root findITerm A]]
foreach gate [lrange $root_gates [llength $engines] end] {
  lappend delayed_pins [[gate_cell $gate] findITerm CLK]
}
set delay_stages 0
set delay_net $port_net
set delay_width [ord::dbu_to_microns [[dict get $master_of delay_buffer] getWidth]]
proc add_delay_stage {} {
  global delay_stages delay_net delayed_pins master_of gate_x delay_width entry_y row_height
  set delay_net [add_buffer "clk_delay_$delay_stages" [dict get $master_of delay_buffer] $delay_net \
    [expr {$gate_x + 12.0 + ($delay_stages % 8) * ($delay_width + 1.0)}] \
    [expr {$entry_y + (4 + $delay_stages / 8) * $row_height}]]
  foreach iterm $delayed_pins {
    $iterm disconnect
    $iterm connect $delay_net
  }
  incr delay_stages
}

# each delayed pin starts a subtree of its own: the top root's tree, and each top unit's gate
# with its tree behind it, whose gate delay and depth differ. Pads ahead of the earlier subtrees
# bring every subtree's mean register arrival to the latest one's, so that the ports' registers
# share one edge; the shared chain below then moves them all together.
proc subtree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {$output ne {} && [$output getSigType] eq "CLOCK"} {
      lappend sinks {*}[subtree_sinks $output]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    dict set arrivals $inst [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return $arrivals
}
proc subtree_means {pins} {
  set arrivals [register_arrivals]
  set means {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    set output {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    set values {}
    foreach sink [subtree_sinks $output] {
      if {[dict exists $arrivals $sink]} {
        lappend values [dict get $arrivals $sink]
      }
    }
    lappend means [expr {[llength $values] ? [mean $values] : {}}]
  }
  return $means
}
proc add_pad {index} {
  global delayed_pins master_of subtree_pads
  set iterm [lindex $delayed_pins $index]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  dict incr subtree_pads $index
  set stage [dict get $subtree_pads $index]
  set name "clk_pad_[$inst getName]_$stage"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  $iterm disconnect
  set output [add_buffer $name [dict get $master_of delay_buffer] $net \
    [expr {[ord::dbu_to_microns [$box xMin]] - 6.0 * $stage}] [ord::dbu_to_microns [$box yMin]]]
  $iterm connect $output
  # the pad's own input leads the subtree from now on
  lset delayed_pins $index [[[ord::get_db_block] findInst $name] findITerm A]
}
set subtree_pads {}
set pad_delay 0.13
for {set round 0} {$round < 16} {incr round} {
  set means [subtree_means $delayed_pins]
  set known [lsearch -all -inline -not -exact $means {}]
  if {![llength $known]} break
  set latest [tcl::mathfunc::max {*}$known]
  set added 0
  foreach value $means index [lsearch -all $means *] {
    if {$value eq {} || $latest - $value < 0.75 * $pad_delay} continue
    add_pad $index
    incr added
  }
  puts "subtree means (ns, slow): [lmap value $means {expr {$value eq {} ? "-" : [format %.3f $value]}}], pads added: $added"
  if {!$added} break
  estimate_parasitics -placement
}

# one stage gives the stage delay, from which the rest follow in one step
set top_arrival [mean_clock_arrival clk slow]
puts "top register arrival without delay: [format %.3f $top_arrival] ns slow"
if {$top_arrival < $target} {
  add_delay_stage
  estimate_parasitics -placement
  set arrival [mean_clock_arrival clk slow]
  set stage_delay [expr {$arrival - $top_arrival}]
  set more [expr {max(0, int(round(($target - $arrival) / $stage_delay)))}]
  for {set stage 0} {$stage < $more} {incr stage} {
    add_delay_stage
  }
  estimate_parasitics -placement
}

# the other way round, each branch takes the same number of stages beside its gate
proc engine_pins_on_metal {} {
  set_wire_rc -clock -layer TopMetal2
  estimate_parasitics -placement
  set arrivals [engine_arrivals]
  set_parasitics
  estimate_parasitics -placement
  return $arrivals
}
set branch_pads 0
proc add_branch_stage {} {
  global branch_pads engines root_gates master_of top_start buffer_width delay_width
  foreach engine $engines gate [lrange $root_gates 0 [expr {[llength $engines] - 1}]] {
    set index [lsearch $engines $engine]
    set gate_net [[[gate_cell $gate] findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gate_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set first [[lindex $loads 0] getInst]
    set box [$first getBBox]
    set net [add_buffer "clk_branch_${index}_pad_$branch_pads" [dict get $master_of delay_buffer] $gate_net \
      [expr {$top_start + (4 + $branch_pads) * ($delay_width + 1.0)}] [ord::dbu_to_microns [$box yMin]]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr branch_pads
}
set top_arrival [mean_clock_arrival clk slow]
set stage_delay 0.0
while {$target + $stage_delay / 2 < $top_arrival && $branch_pads < 32} {
  add_branch_stage
  set engine_after [engine_pins_on_metal]
  set stage_delay [expr {[mean $engine_after] - [mean $engine_pins]}]
  set engine_pins $engine_after
  set target [expr {[mean $engine_pins] + $insertion}]
}

puts "engine view insertion: $insertion ns slow, [view_insertion fast] ns fast"
puts "engine pin arrivals: $engine_pins ns slow with TopMetal2 branches, [engine_arrivals] ns with the flow's clock wire"
puts "top delay stages: $delay_stages, stages added to each engine branch: $branch_pads"
puts "top register arrival: [mean_clock_arrival clk slow] ns slow against [format %.3f $target] for the engines' registers"
