# An antenna round on the detailed routes that keeps every net's global-route guides
# The resizer's antenna repair puts a diode beside each gate that breaks the rule, drops the wires
# of the nets it changed and routes them again globally, one net at a time. At the top those new
# guides ran over the gcells above the srams, where TopMetal1 offers one track, and the detailed
# router then stalled: 144 violations after ten iterations with a full route of every net, and 9
# left after 64 with the wires of the unchanged nets kept. Here every net keeps the guides that the
# first detailed route met, and each net that took a diode gets Metal1 and Metal2 guides from the
# diode to its nearest pin besides, so the router only joins the diodes. Sourced with the level's
# settings; the caller fills and routes afterwards.
proc antenna_round_keep_guides {} {
  global antenna_margin hard_blocks
  # Where the level has hardened blocks (the top), a diode's box reaches the nearest pin's own shape.
  # It reached the centre of the pin's cell before, which for an SRAM or engine pin lies up to 280 um
  # inside the macro: in the first antenna round of clean-signoff-7's top (275 diodes on 88 nets),
  # twelve Metal1 and Metal2 boxes of 127 to 282 um ran into the blend SRAMs, and the detailed route
  # after it was killed at 49 GB of memory while it read the guides (whether those boxes alone took
  # it is not known). The engine keeps the cell centres with which its change stage's rounds were
  # signed off (clean-signoff-6).
  set reach_pin_shape [llength $hard_blocks]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  # the guides and the cells before the repair
  set saved [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set guides {}
    foreach g [$net getGuides] {
      set b [$g getBox]
      lappend guides [list [$g getLayer] [$g getViaLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax] \
        [$g isCongested] [$g isJumper] [$g isConnectedToTerm]]
    }
    dict set saved [$net getName] $guides
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    dict set places [$inst getName] [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }

  repair_antennas -iterations 1 -diode_only -ratio_margin $antenna_margin

  # a box around each new or moved cell, reaching to the nearest other pin of each of its nets
  set margin [ord::microns_to_dbu 4.0]
  set extra [dict create]
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set b [$inst getBBox]
    lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] x0 y0 x1 y1
    if {[dict exists $places $name]} {
      lassign [dict get $places $name] ox0 oy0 ox1 oy1
      if {$ox0 == $x0 && $oy0 == $y0} continue
      incr moved
      set x0 [expr {min($x0, $ox0)}]
      set y0 [expr {min($y0, $oy0)}]
      set x1 [expr {max($x1, $ox1)}]
      set y1 [expr {max($y1, $oy1)}]
    } else {
      incr added
    }
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      # reach the nearest pin of another cell on the net, unless one lies inside the box already
      set best {}
      set best_distance -1
      # only a pin that stood before the repair has guides to reach: a diode whose box reached only
      # another new diode would leave an island of guides. clean-signoff-5's top stopped in its
      # first round (139 diodes on 73 nets) with DRT-0218, a guide not connected on net7342; the
      # failed stage kept no database, so whether this was that net's case is not known
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ![dict exists $places [[$other getInst] getName]]} continue
        if {$reach_pin_shape} {
          set ob [$other getBBox]
        } else {
          set ob [[$other getInst] getBBox]
        }
        set cx [expr {([$ob xMin] + [$ob xMax]) / 2}]
        set cy [expr {([$ob yMin] + [$ob yMax]) / 2}]
        set distance [expr {abs($cx - ($x0 + $x1) / 2) + abs($cy - ($y0 + $y1) / 2)}]
        if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
          set best {}
          break
        }
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best [list $cx $cy]
        }
      }
      lassign [list $x0 $y0 $x1 $y1] bx0 by0 bx1 by1
      if {[llength $best]} {
        lassign $best cx cy
        set bx0 [expr {min($bx0, $cx - $margin)}]
        set by0 [expr {min($by0, $cy - $margin)}]
        set bx1 [expr {max($bx1, $cx + $margin)}]
        set by1 [expr {max($by1, $cy + $margin)}]
      }
      dict lappend extra [$net getName] [list $bx0 $by0 $bx1 $by1]
    }
  }

  # the old guides back on every net, and the boxes on Metal1 and Metal2
  set m1 [$tech findLayer Metal1]
  set m2 [$tech findLayer Metal2]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $saved $name]} continue
    $net clearGuides
    foreach g [dict get $saved $name] {
      lassign $g layer via x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    if {[dict exists $extra $name]} {
      foreach box [dict get $extra $name] {
        lassign $box x0 y0 x1 y1
        odb::dbGuide_create $net $m1 $m2 [odb::new_Rect $x0 $y0 $x1 $y1] 0
        odb::dbGuide_create $net $m2 $m1 [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
    }
  }
  puts "antenna round: $added diodes, $moved cells moved, [dict size $extra] nets with new guides"
  return $added
}
