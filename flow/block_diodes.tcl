# antenna diodes at the hardened blocks' edges
# A block's abstract carries no antenna values, so the router's antenna check can't see the gates
# behind a block's input or the block's drivers, and the kit's deck then finds long top-level wires
# into a block in the GDS. Each block input gets a diode just outside the block beside its pin, and
# each gate that a block output drives gets one beside it, before global routing. Sourced with the
# level's settings; $block_diode_cell names the diode.
proc add_block_diodes {} {
  global hard_blocks block_diode_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $block_diode_cell]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [$mterm getName]
    }
  }
  set width [$master getWidth]
  set margin [ord::microns_to_dbu 1.0]
  set inputs 0
  set loads 0
  set gates {}
  foreach block_master $hard_blocks {
    foreach name [macros_of $block_master] {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
          # beside the pin, outside the block's nearer side edge
          set pin_box [$iterm getBBox]
          set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
          set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x [expr {[$box xMin] - $width - $margin}]
          } else {
            set x [expr {[$box xMax] + $margin}]
          }
          add_block_diode $block $master $pin $net $x $y diode_in_$inputs
          incr inputs
        } elseif {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} continue
            if {[dict exists $gates [$load_inst getName],[[$load getMTerm] getName]]} continue
            dict set gates [$load_inst getName],[[$load getMTerm] getName] 1
            lassign [$load_inst getLocation] x y
            add_block_diode $block $master $pin $net $x $y diode_load_$loads
            incr loads
          }
        }
      }
    }
  }
  puts "block diodes: $inputs at block inputs, $loads beside gates that blocks drive"
  return [expr {$inputs + $loads}]
}

proc add_block_diode {block master pin net x y name} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
}
