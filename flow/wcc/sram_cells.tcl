# read captures
# every blend sram read output is captured by a flip-flop fixed in the nearest free row on the
# sram's pin side before global placement. left to the placer, the captures of the edge srams
# followed their loads into the band, and the read data nets crossed the inner srams
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set capture_reach [expr {round(60.0 * $dbu)}]

# rows with the spans that hard blockages already take
set capture_rows {}
set capture_taken [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set keepout [$blockage getBBox]
    if {[$keepout yMin] < [$box yMax] && [$keepout yMax] > [$box yMin]} {
      lappend spans [list [$keepout xMin] [$keepout xMax]]
    }
  }
  lappend capture_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  dict set capture_taken $row $spans
}

proc free_spans {row x0 x1} {
  global capture_taken
  set free {}
  set start $x0
  foreach span [lsort -integer -index 0 [dict get $capture_taken $row]] {
    lassign $span a b
    if {$a > $start} {
      lappend free [list $start [expr {min($a, $x1)}]]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $x1} {
    lappend free [list $start $x1]
  }
  return $free
}

proc place_capture {inst pin_x pin_y} {
  global capture_rows capture_taken capture_reach
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach entry $capture_rows {
    lassign $entry row x0 y0 x1 y1 site
    set dy [expr {abs(($y0 + $y1) / 2 - $pin_y)}]
    if {$dy > $capture_reach} continue
    foreach span [free_spans $row $x0 $x1] {
      lassign $span a b
      set a [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
      set b [expr {$x0 + (($b - $x0) / $site) * $site - $width}]
      if {$b < $a} continue
      set x [expr {$x0 + (($pin_x - $width / 2 - $x0) / $site) * $site}]
      set x [expr {min(max($x, $a), $b)}]
      set cost [expr {abs($x + $width / 2 - $pin_x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x $y0]
      }
    }
  }
  if {$best eq ""} {
    error "no free row for [$inst getName]"
  }
  lassign $best cost row x y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend capture_taken $row [list $x [expr {$x + $width}]]
  return $cost
}

set captures 0
set farthest 0
foreach sram $srams_placed {
  set pins {}
  foreach iterm [[$block findInst $sram] getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend pins [list $iterm $pin_x $pin_y]
  }
  foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin iterm pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "D"} continue
      set farthest [expr {max($farthest, [place_capture $inst $pin_x $pin_y])}]
      incr captures
    }
  }
}
puts "read captures placed: $captures, farthest [format %.1f [expr {$farthest / double($dbu)}]] um from its pin"

# input drivers
# the cell that drives an sram input alone (write data mux, read enable, address and enable
# registers) is fixed in the nearest free row on the sram's pin side as well. Left to the placer in
# clean-release-2, the write data muxes of inner sram 3 stood in the pin channel of edge sram 2,
# behind sram 3 from its own pins: each of their nets had to cross sram 3, where a vertical route
# has TopMetal1 only, and the first global route took them round the column (1.1 pF on one), which
# set off the repair round that ended in GRT-0232. Ties and clock gates serve many pins and stay
# where the flow puts them; a driver whose net has more than four loads is left to the placer.
# A driver is fixed only while global placement spreads the other cells (flow/global_place.tcl
# releases it): fixed beside a fixed capture, it left no room when the route stage's repair upsized
# the capture in place, and legalization could move neither (DPL-0033, nine overlaps at the south
# edge srams in trial top-grt-16).
# The inner sram between an sram's pin and the core's middle, if any, and the point just in front of
# it on the band's side: there the edge srams' drivers stand. In clean-signoff-5 they stood in the
# channel behind the inner srams, beside their pins, and the write data muxes' two data inputs
# crossed the inner srams where one output would have: 229 nets crossed sram 1, whose 785 um offer
# about 190 free TopMetal1 tracks beside the core grid's straps, and the detailed route ended with
# Metal5 and TopMetal1 shorts over the inner srams after 64 iterations.
set core_box [$block getCoreArea]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set front_gap [expr {round(3.0 * $dbu)}]
proc front_of_inner_sram {macro pin_x pin_y} {
  global block srams_placed core_middle front_gap
  set target_y $pin_y
  foreach other $srams_placed {
    set inst [$block findInst $other]
    if {$inst eq $macro} continue
    set b [$inst getBBox]
    if {$pin_x < [$b xMin] || $pin_x > [$b xMax]} continue
    if {$pin_y > $core_middle && [$b yMax] <= $pin_y && [$b yMin] > $core_middle} {
      set target_y [expr {min($target_y, [$b yMin] - $front_gap)}]
    } elseif {$pin_y < $core_middle && [$b yMin] >= $pin_y && [$b yMax] < $core_middle} {
      set target_y [expr {max($target_y, [$b yMax] + $front_gap)}]
    }
  }
  return [list $pin_x $target_y]
}
set drivers 0
set edge_drivers 0
set farthest 0
foreach sram $srams_placed {
  set macro [$block findInst $sram]
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend pins [list $iterm $pin_x $pin_y]
  }
  foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin iterm pin_x pin_y
    set net [$iterm getNet]
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 4 || [[$driver getMaster] isBlock]
        || [$driver getPlacementStatus] eq "FIRM"} continue
    set master [[$driver getMaster] getName]
    if {[string match *tie* $master] || [string match *lgcp* $master]} continue
    # an edge sram's pins face the channel behind the inner sram: its driver stands in front of the
    # inner sram instead, so that its one output net crosses that sram, not each of its input nets
    lassign [front_of_inner_sram $macro $pin_x $pin_y] target_x target_y
    if {$target_y != $pin_y} {
      incr edge_drivers
    }
    set farthest [expr {max($farthest, [place_capture $driver $target_x $target_y])}]
    odb::dbBoolProperty_create $driver sram_input_driver 1
    incr drivers
  }
}
puts "sram input drivers placed: $drivers ($edge_drivers in front of an inner sram), farthest [format %.1f [expr {$farthest / double($dbu)}]] um from its pin"
