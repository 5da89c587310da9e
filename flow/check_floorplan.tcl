source flow/lib.tcl
source flow/$level/targets.tcl
set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set database $out/$stage.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set failures {}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc x_center {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc y_center {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc overlapping {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

# a miss listed in signoff/pending under the project's own key is printed as open, not failed
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    if {[regexp {^(\S+)\s+\S} $line -> key]} {
      lappend pending $key
    }
  }
}
proc miss {key message} {
  global pending
  if {$key in $pending} {
    puts "OPEN $message (signoff/pending: $key)"
  } else {
    fail $message
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# cell area against row area, and macros in the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {[microns $dx] * [microns $dy]}]
}

# row area less the hard blockages over rows
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [rect_of [$blockage getBBox]]
  }
}
# with hard blocks, the channels and the east strip hold only ties and repeaters, so the rows
# counted are those west of the first block
set row_limit {}
foreach master $hard_blocks {
  foreach name [macros_of $master] {
    set x [[[$block findInst $name] getBBox] xMin]
    if {$row_limit eq "" || $x < $row_limit} {
      set row_limit $x
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [rect_of [$row getBBox]]
  if {$row_limit ne ""} {
    if {[lindex $box 0] >= $row_limit} continue
    lset box 2 [expr {min([lindex $box 2], $row_limit)}]
  }
  set row_area [expr {$row_area + [overlap_area $box $box]}]
  foreach blockage $blockages {
    set row_area [expr {$row_area - [overlap_area $box $blockage]}]
  }
}
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "utilization %.1f%% (cells %.0f um2, rows %.0f um2)" $utilization $cell_area $row_area]
if {$stage eq "floorplan" && abs($utilization - $start_utilization) > 2.0} {
  fail [format "starting utilization %.1f%%, the target is %.1f%%" $utilization $start_utilization]
}
if {$utilization > $max_utilization} {
  fail [format "utilization %.1f%% above %.1f%%" $utilization $max_utilization]
}

# outline as set
set die [$block getDieArea]
if {abs([microns [$die dx]] - $die_width) > 0.01 || abs([microns [$die dy]] - $die_height) > 0.01} {
  fail "die [microns [$die dx]] x [microns [$die dy]] is not $die_width x $die_height"
}

# keep-outs: no cell within a halo of an sram, and no row under one unless blocked
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.5}]]
set side_halo $halo
if {[info exists sram_side_halo]} {
  set side_halo [ord::microns_to_dbu [expr {$sram_side_halo - 0.5}]]
}
foreach macro $macros {
  if {![string match RM_* [[$macro getMaster] getName]]} continue
  set box [rect_of [$macro getBBox]]
  lassign $box x0 y0 x1 y1
  set keepout [list [expr {$x0 - $side_halo}] [expr {$y0 - $halo}] [expr {$x1 + $side_halo}] [expr {$y1 + $halo}]]
  foreach row [$block getRows] {
    set box [rect_of [$row getBBox]]
    if {![overlapping $keepout $box]} continue
    lassign $box rx0 ry0 rx1 ry1
    lassign $keepout kx0 ky0 kx1 ky1
    set inside [list [expr {max($rx0, $kx0)}] [expr {max($ry0, $ky0)}] [expr {min($rx1, $kx1)}] [expr {min($ry1, $ky1)}]]
    set open [overlap_area $inside $inside]
    foreach blockage $blockages {
      set open [expr {$open - [overlap_area $inside $blockage]}]
    }
    if {$open > 1.0} {
      fail "row [$row getName] inside the halo of [$macro getName]"
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[overlapping $keepout [rect_of [$inst getBBox]]]} {
      fail "cell [$inst getName] inside the halo of [$macro getName]"
      break
    }
  }
}

# pin sides
proc side_of {bterm} {
  global block
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected west
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set expected east
    }
  }
  set side [side_of $bterm]
  if {$side ne $expected} {
    fail "port $name on the $side edge, not $expected"
  }
}

# straight slots: each east pin at the y of the west pin it meets across a channel
foreach {east west} $slot_pairs {
  set east_term [$block findBTerm $east]
  set west_term [$block findBTerm $west]
  if {$east_term eq "NULL" || $west_term eq "NULL"} {
    fail "slot pair $east $west not found"
    continue
  }
  if {[y_center [$east_term getBBox]] != [y_center [$west_term getBBox]]} {
    fail "$east at y [microns [y_center [$east_term getBBox]]], $west at [microns [y_center [$west_term getBBox]]]"
  }
}

# macro orientation: the signal pins of every sram face the logic
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found px py
    if {!$found} continue
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  set x [expr {$x / $count - [x_center $box]}]
  set y [expr {$y / $count - [y_center $box]}]
  if {abs($x) > abs($y)} {
    return [expr {$x > 0 ? "east" : "west"}]
  }
  return [expr {$y > 0 ? "north" : "south"}]
}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {![string match RM_* $master]} continue
  set expected [sram_facing $macro]
  set side [pin_side $macro]
  if {$side ne $expected} {
    fail "[$macro getName] ([$macro getOrient]) has its pins to the $side, not $expected"
  }
}

# routing layers: the flow's settings and pins against the limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer = "([^"]+)"} $limits -> top_layer
regexp {top_supply_layer = "([^"]+)"} $limits -> top_supply_layer
if {[lindex $signal_layers end] ne $top_layer} {
  fail "signal layers end on [lindex $signal_layers end], the limit is $top_layer"
}
if {$supply_pin_layer ne $top_supply_layer} {
  fail "supply pins on $supply_pin_layer, the limit is $top_supply_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} {
          fail "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer [lindex $grid_layers end]] getRoutingLevel]} {
        fail "grid of [$net getName] on [$layer getName], above [lindex $grid_layers end]"
        break
      }
    }
  }
}

# port buffers: once placed, every input port drives one buffer and nothing else but antenna diodes,
# so that a level above sees a buffer's input at each pin; clock ports meet their own clock
# structure (tree roots, sram taps, root clock gates)
if {$stage ne "floorplan"} {
  set unbuffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master ne "sg13g2_antennanp"} {
        lappend loads $master
      }
    }
    if {[llength $loads] == 0 || [$bterm getName] in $clock_ports} continue
    if {[llength $loads] != 1 || ![string match sg13g2_buf* [lindex $loads 0]]} {
      lappend unbuffered [$bterm getName]
    }
  }
  if {[llength $unbuffered]} {
    fail "[llength $unbuffered] input ports without a buffer as their only load, first [lrange $unbuffered 0 2]"
  }
}

# scan: every flop has a scan twin, and chains, once stitched, stay within their length
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} {
    lappend plain [$inst getName]
  }
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  }
}
if {[llength $plain]} {
  fail "[llength $plain] storage cells without scan, first [lindex $plain 0]"
}
puts "scan flops [llength $scan_flops]"
# the next scan flip-flop on a net, through any repair buffers in between
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [$master getName]]} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "A" && ([string match sg13g2_buf* [$master getName]] || [string match sg13g2_dlygate* [$master getName]])} {
      set cell [next_in_chain [[[$iterm getInst] findITerm X] getNet]]
      if {$cell ne "NULL"} {
        return $cell
      }
    }
  }
  return "NULL"
}

set chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  while {$net ne "NULL"} {
    set cell [next_in_chain $net]
    if {$cell eq "NULL"} break
    incr length
    set net [[$cell findITerm Q] getNet]
    if {$length > $scan_max_length} break
  }
  if {$length > 0} {
    incr chains
    puts "chain [$bterm getName] $length flops"
  }
  if {$length > $scan_max_length} {
    miss ${level}_scan_chain_length "chain [$bterm getName] longer than $scan_max_length"
  }
}
if {$scan_stitched && $chains == 0} {
  fail "no scan chain found"
}
if {!$scan_stitched} {
  puts "chains not stitched yet: lengths not judged"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: clean"
