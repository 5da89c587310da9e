source flow/lib.tcl
source flow/repair.tcl

# Change stage on the routed level: slew and capacitance repaired against the extracted wires by
# stronger drivers, and only the nets of resized or moved cells routed again, inside the guides that
# the level's detailed route met. A level without eco_upsize in its settings passes its routes on
# as they are. An earlier form of this stage routed the changed nets globally again with the incremental
# router; the new guides of every net then no longer held the detailed routes (383,675 violations in
# the detailed router's first iteration on the top of top-grt-8).
# the flow's mode times the functional and the scan ports together, each with its hold relation
# The stage runs in two passes (ECO_PASS 1 and 2). The second reads the first's database and the
# extraction of its routes, and changes what the first pass's own routes pushed over a margin: the
# nets that the first pass routed again run beside others, and on the engine of clean-release-2
# tile_word[0][52]'s capture, which the stage had left alone at 73.7% of its capacitance limit, read
# 80.4% after its neighbours' nets were routed again beside its own.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set input [expr {$pass == 1 ? "route" : "eco_1"}]
set output [expr {$pass == 1 ? "eco_1" : "eco"}]
set ::MODE flow
set ::clock_tree_built 1
read_db $out/$input.odb
read_sdc flow/$level/constraints.sdc
if {![info exists eco_upsize] || !$eco_upsize} {
  puts "no change stage for $level"
  write_db $out/$output.odb
  exit
}
set_parasitics
apply_dont_use
set block [ord::get_db_block]

# extraction in a session of its own (flow/extract.tcl), read back as SPEF
proc read_extracted {name database} {
  global out corners level
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_NAME) $name
  exec [info nameofexecutable] -exit -no_init flow/extract.tcl > $out/${name}_extract.log 2>@1
  read_spefs $name
}
proc read_spefs {name} {
  global out corners
  foreach corner $corners {
    read_spef -corner $corner $out/${name}_$corner.spef
  }
}
proc report_electrical {when} {
  puts "$when the change"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
# the nets of an antenna report, each with the layers that it breaks the rule on
proc antenna_violations {report} {
  set found [dict create]
  set name ""
  set layer ""
  set f [open $report]
  foreach line [split [read $f] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      dict set found $name {}
    } elseif {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
    } elseif {[string match "*VIOLATED*" $line] && $layer ni [dict get $found $name]} {
      dict lappend found $name $layer
    }
  }
  close $f
  return $found
}
proc antenna_nets {report} {
  return [dict keys [antenna_violations $report]]
}
# the first pass extracts the routes; the second reads the extraction that the first made of its own
if {$pass == 1} {
  read_extracted eco_before $out/route.odb
} else {
  read_spefs eco_1_after
}
# the hand-off's transition limit holds every pin
if {[info exists eco_max_transition]} {
  set_max_transition $eco_max_transition [current_design]
}
report_electrical before

# guides, cells and each pin's net as they stand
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
set before [dict create]
set pin_nets [dict create]
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pin_nets [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
    }
  }
}

remove_fillers
# series repair buffers that only add delay go first (flow/remove_chains.tcl)
if {$pass == 1 && [info exists eco_remove_chains]} {
  source flow/remove_chains.tcl
  remove_chains {*}$eco_remove_chains
}
# A tie whose net is over the antenna ratio moves beside its loads, and its net is routed again. The
# top's ties are split by load before global placement (flow/ties.tcl), and the placer can leave
# one on the far side of the SRAM whose pin it ties: after trial top-route-18 the tie of blend SRAM
# 3's A_BIST_BM[3] stood 215 um north of its pin, in the pin channel behind the SRAM, its wire
# crossed the SRAM, and the route stage's three diodes left its Metal2 at the pin over the ratio
# (221 against 200). A macro pin is approached from the first row outside the halo at the macro's
# nearest edge (placed 3 um outside the SRAM, within the halo, the tie found no row in reach).
set moved_ties [dict create]
if {[check_antennas -report_file $out/eco_antenna_start.rpt] > 0} {
  set outside [ord::microns_to_dbu [expr {([info exists macro_halo] ? $macro_halo : 0.0) + 1.0}]]
  foreach name [antenna_nets $out/eco_antenna_start.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
    if {$tie eq "" || [$tie getPlacementStatus] ne "PLACED"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} continue
      if {[info exists block_diode_cell] && [$master getName] eq $block_diode_cell} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      if {[$master isBlock]} {
        set b [$inst getBBox]
        set edges [list [list [expr {$y - [$b yMin]}] $x [expr {[$b yMin] - $outside - [[$tie getMaster] getHeight]}]] \
          [list [expr {[$b yMax] - $y}] $x [expr {[$b yMax] + $outside}]] \
          [list [expr {$x - [$b xMin]}] [expr {[$b xMin] - $outside - [[$tie getMaster] getWidth]}] $y] \
          [list [expr {[$b xMax] - $x}] [expr {[$b xMax] + $outside}] $y]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count == 0} continue
    lassign [$tie getLocation] old_x old_y
    $tie setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    dict set moved_ties [$tie getName] 1
    puts [format "change stage: tie %s of antenna net %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
      [$tie getName] $name [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
      [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
  }
}
# each driver of a net over the slew or capacitance limit takes the next stronger cell of its kind,
# so that its net keeps its pins and the guides it was routed in; a driver without a stronger cell
# gets one buffer beside it that drives all its loads
# (a first form of this stage ran repair_design here: its 64 buffers, legalized up to 600 um from
# where the resizer put them, took the extracted setup from +0.016 to -2.256 ns on top-signoff-5's
# routes)
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
# and the hand-off's capacitance margin every driver
if {[info exists eco_cap_margin]} {
  set margin_pins [capacitance_margin_pins $eco_cap_margin]
  puts "change stage: [llength $margin_pins] driver pins above [expr {100 - $eco_cap_margin}]% of their capacitance limit"
  foreach pin $margin_pins {
    append violations "\n$pin VIOLATED"
  }
}
set drivers [dict create]
set macro_nets [dict create]
foreach line [split $violations "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  # the report drops the escapes that the database keeps in instance names with brackets
  set name [lindex $line 0]
  set slash [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$slash < 0 || $inst eq "NULL"} {
    puts "change stage: no cell found for [lindex $line 0]"
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    puts "change stage: no pin found for [lindex $line 0]"
    continue
  }
  set net [$iterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set macro_nets [$net getName] $iterm
    } else {
      dict set drivers [[$iterm getInst] getName] 1
    }
  }
}
# The drivers of slow ramps on paths under the setup margin, in the functional mode at the slow
# corner, are changed the same way (a stronger cell, or a buffer after a cell that has none): after
# the chains were removed, clean-signoff-5's engine still missed its margin where an sg13g2_xor2_1,
# which comes in one size only, drove 72 fF to u_spectrum_mul.common_high[22] with a 0.94 ns ramp.
if {$pass == 1 && [info exists eco_setup_drivers]} {
  lassign $eco_setup_drivers setup_margin ramp
  set held [concat [get_ports {test_mode scan_en}] [get_pins -quiet {u_engine*/test_mode u_engine*/scan_en}]]
  set_case_analysis 0 $held
  set setup_drivers 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $setup_margin -corner slow] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      set slash [string last / $pin_name]
      if {$slash < 0 || [get_property $pin direction] ne "output"} continue
      if {[get_property $pin slew_max] < $ramp} continue
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $drivers [$inst getName]]} continue
      dict set drivers [$inst getName] 1
      incr setup_drivers
      puts "change stage: [get_full_name $pin] ramps in [format %.3f [get_property $pin slew_max]] ns on a path of slack [format %.3f [get_property $path_end slack]] ns"
    }
  }
  puts "change stage: $setup_drivers drivers of slow ramps on paths under the setup margin"
  unset_case_analysis $held
}
# output ports whose hold slack in this level's view is under eco_output_hold_margin, each read
# before any change; the output budget's reference is the mean clock arrival, which the level's
# own view takes over its own registers and the flat netlist over the engines' registers as well
set late_ports {}
if {[info exists eco_output_hold_ports]} {
  foreach port [get_ports -filter "direction == output" $eco_output_hold_ports] {
    if {[get_property $port slack_min] < $eco_output_hold_margin} {
      lappend late_ports [get_full_name $port]
    }
  }
}
# input ports under eco_input_hold_margin likewise; a scan input that drives an engine's chain
# straight through its port buffer met hold in this view and missed it in shift mode at the fast
# corner (top-signoff-9, scan_in[0] to u_engine0 by 0.093 ns)
set early_ports {}
if {[info exists eco_input_hold_ports]} {
  foreach port [get_ports -filter "direction == input" $eco_input_hold_ports] {
    if {[get_property $port slack_min] < $eco_input_hold_margin} {
      lappend early_ports [get_full_name $port]
    }
  }
}
# The second pass ends here when the first left nothing to change. The fillers were taken out
# above, so they go back first: the engine of clean-signoff-5 was written without them and failed
# the kit's NW.b and pSD.b rules in 4,280 gaps.
if {$pass > 1 && ![dict size $drivers] && ![dict size $macro_nets] && ![llength $late_ports]
    && ![llength $early_ports] && ![dict size $moved_ties]} {
  puts "change stage: pass $pass finds nothing to change"
  filler_placement $fill_cells
  global_connect
  write_db $out/$output.odb
  exit
}
set upsized 0
set buffered 0
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master -> kind size]} continue
  set stronger ""
  foreach candidate {2 4 8 16} {
    if {$candidate <= $size || [lsearch -exact $dont_use ${kind}_$candidate] >= 0} continue
    set found [[ord::get_db] findMaster ${kind}_$candidate]
    if {$found ne "NULL"} {
      set stronger $found
      break
    }
  }
  if {$stronger eq ""} {
    # top-signoff-6: an o21ai_1 drove a 573 um wire to its flop (2.58 ns against 2.51 at the slow
    # corner), and o21ai comes in one size only
    set out_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_pin $iterm
      }
    }
    set driven [get_nets -of_objects [get_pins -of_objects [get_cells [string map {\\ {}} $name]] \
      -filter "direction == output"]]
    set loc [$inst getLocation]
    insert_buffer -buffer_cell $eco_buffer -net $driven -buffer_name eco_buffer_$buffered \
      -net_name eco_net_$buffered \
      -location [list [ord::dbu_to_microns [lindex $loc 0]] [ord::dbu_to_microns [lindex $loc 1]]]
    puts "change stage: $name ($master) has no stronger cell, $eco_buffer after it on\
      [[$out_pin getNet] getName]"
    incr buffered
    continue
  }
  puts "change stage: $name $master -> [$stronger getName]"
  $inst swapMaster $stronger
  incr upsized
}
# an sram output has no stronger cell: its buffer stands at the pin and drives all its loads
# (engine margins-1: tile sram A's read data at 62 of 64 fF, with 59 fF of wire to its capture)
set clearance [ord::microns_to_dbu 25.0]
set unbuffered 0
dict for {net_name iterm} $macro_nets {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  if {!$found} {
    set x [$box xMin]
    set y [$box yMin]
  }
  # the buffer starts just past the macro's halo beyond the edge nearest the pin
  set edges [list [list [expr {$y - [$box yMin]}] y [expr {[$box yMin] - $clearance}]] \
    [list [expr {[$box yMax] - $y}] y [expr {[$box yMax] + $clearance}]] \
    [list [expr {$x - [$box xMin]}] x [expr {[$box xMin] - $clearance}]] \
    [list [expr {[$box xMax] - $x}] x [expr {[$box xMax] + $clearance}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance axis value
  set $axis $value
  # the buffer goes to the nearest row clear of placement blockages; a pin with no such row near
  # it (tile sram a's pins above the table face a channel that holds no cells) keeps its wire
  set best ""
  foreach row [$block getRows] {
    set r [$row getBBox]
    set rx [expr {max([$r xMin], min($x, [$r xMax] - [ord::microns_to_dbu 5.0]))}]
    set ry [$r yMin]
    set blocked 0
    foreach blockage [$block getBlockages] {
      set k [$blockage getBBox]
      if {$rx >= [$k xMin] && $rx <= [$k xMax] && $ry >= [$k yMin] && $ry < [$k yMax]} {
        set blocked 1
      }
    }
    if {$blocked} continue
    set d [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $rx $ry]
    }
  }
  if {$best eq "" || [lindex $best 0] > [ord::microns_to_dbu $eco_macro_reach]} {
    puts "change stage: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no row within\
      $eco_macro_reach um of its pin, no buffer on $net_name"
    incr unbuffered
    continue
  }
  lassign $best distance x y
  insert_buffer -buffer_cell $eco_buffer -net [get_nets [string map {\\ {}} $net_name]] \
    -buffer_name eco_buffer_$buffered -net_name eco_net_$buffered \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "change stage: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no stronger cell,\
    $eco_buffer after it on $net_name"
  incr buffered
}
puts "change stage: $upsized drivers upsized, $buffered buffers added, $unbuffered macro pins without a row near them"
# Setup to the level's margin at the slow corner, in the functional mode, on the extracted wires,
# by sizing alone, so that every net keeps its pins and its guides. The route stage repairs setup
# against the global route's estimate, and the flat netlist of the top after a change stage
# without this step read -0.248 ns at a register read path whose cells none of the stage had touched
# (u_regs.cmd_addr[0] to ack_rdata[4], a 1.58 ns ramp from an sg13g2_a221oi_1 into 79 fF).
# The functional mode holds the test controls low, and bounds the scan ports only by a maximum
# delay that ignores clock latency: here, with the flow mode's scan budget of 4.3 ns, those ports
# read -1.1 ns, so they are left out of this step.
# Both timing steps run in the first pass only: in the second, repair_timing crashed on the first
# cell it sized, in the global router's callback (grt::GlobalRouter::addDirtyNet from
# dbInst::swapMaster, signal 11, trial top-eco-5), and the second pass is there for what the first
# pass's own routes pushed over the electrical margins.
if {$pass == 1 && [info exists eco_setup_margin]} {
  set held [concat [get_ports {test_mode scan_en}] [get_pins -quiet {u_engine*/test_mode u_engine*/scan_en}]]
  set_case_analysis 0 $held
  set scan_inputs [get_ports -quiet {scan_in*}]
  set scan_outputs [get_ports -quiet {scan_out*}]
  set_false_path -setup -from $scan_inputs
  set_false_path -setup -to $scan_outputs
  # functional inputs are timed against the reference that flat timing gives their budgets
  if {[info exists eco_flat_inputs]} {
    set core_reference [at_mean_arrival clk]
    foreach {ports budget} $eco_flat_inputs {
      set_input_delay {*}$core_reference -max [expr {$budget + $eco_flat_input_shift}] [get_ports $ports]
    }
  }
  puts "change stage: functional mode, setup before sizing"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_checks -path_delay max -format end -group_path_count 5 -digits 3
  set sized_before [dict create]
  foreach inst [$block getInsts] {
    dict set sized_before [$inst getName] [[$inst getMaster] getName]
  }
  # no pin swaps either, so that every pin keeps its net
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 30 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  set sized 0
  foreach inst [$block getInsts] {
    if {[dict exists $sized_before [$inst getName]]
        && [dict get $sized_before [$inst getName]] ne [[$inst getMaster] getName]} {
      incr sized
    }
  }
  puts "change stage: $sized cells sized for setup"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_checks -path_delay max -format end -group_path_count 5 -digits 3
  unset_path_exceptions -setup -from $scan_inputs
  unset_path_exceptions -setup -to $scan_outputs
  if {[info exists eco_flat_inputs]} {
    foreach {ports budget} $eco_flat_inputs {
      set_input_delay {*}$core_reference -max $budget [get_ports $ports]
    }
  }
  unset_case_analysis $held
}
# Hold to the level's margin at the fast corner, in the functional mode, on the extracted wires. The
# engine's own sign-off kept +0.027 ns after its change stage (engine-signoff-8), and flat timing
# read +0.015 ns on the same engine path (pass_wdata[18] into tile SRAM A in engine 0), against the
# hand-off's +0.05 ns: the routes and the stage's upsized drivers take hold below what the clock
# tree stage repaired to.
if {$pass == 1 && [info exists eco_hold_margin]} {
  set held [concat [get_ports {test_mode scan_en}] [get_pins -quiet {u_engine*/test_mode u_engine*/scan_en}]]
  set_case_analysis 0 $held
  puts "change stage: functional mode, hold before repair"
  report_worst_slack -min -digits 3
  # Input port nets are held, as in the hold stage (flow/hold.tcl), so that a delay cell goes behind
  # the port buffer and the pin keeps the buffer as its only load: without this, the repair put
  # hold14663 (sg13g2_dlygate4sd3_1) between the engine's scan_in[0] and its port buffer after the
  # route of clean-signoff-7, and the floorplan check of the routed engine failed.
  set port_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
      lappend port_nets [get_nets [string map {\\ {}} [[$bterm getNet] getName]]]
    }
  }
  set_dont_touch $port_nets
  set count_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $eco_hold_margin
  puts "change stage: [expr {[llength [$block getInsts]] - $count_before}] cells added for hold"
  unset_dont_touch $port_nets
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
  unset_case_analysis $held
}
# each such port's output buffer takes a delay cell at its input, so that the port keeps its
# buffer as the last cell
set delayed 0
foreach port_name $late_ports {
  set bterm [$block findBTerm $port_name]
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  set inputs {}
  if {[llength $drivers] == 1} {
    foreach iterm [[[lindex $drivers 0] getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] != 1} {
    puts "change stage: $port_name is not driven by a buffer, no delay cell"
    continue
  }
  set buffer_inst [[lindex $inputs 0] getInst]
  set buffer_input [get_pins [string map {\\ {}} [$buffer_inst getName]]/[[[lindex $inputs 0] getMTerm] getName]]
  # the delay cell stands beside the register that drives the buffer, so that the long wire to the
  # port buffer hangs on the buffer's gate as before, not on the delay cell's small one
  set loc [$buffer_inst getLocation]
  foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set loc [[$iterm getInst] getLocation]
    }
  }
  insert_buffer -buffer_cell $eco_delay_cell -net [get_nets -of_objects $buffer_input] \
    -load_pins $buffer_input -buffer_name eco_delay_$delayed -net_name eco_delay_net_$delayed \
    -location [list [ord::dbu_to_microns [lindex $loc 0]] [ord::dbu_to_microns [lindex $loc 1]]]
  incr delayed
}
puts "change stage: $delayed output ports with a delay cell before their buffer"
# each such port's input buffer drives a delay cell placed among the buffer's loads, which it
# takes over, so that the buffer keeps the long wire and the delay cell drives a short one (a delay
# cell beside the port buffer drove 366 fF to an engine's pin in top-signoff-10)
set delayed_inputs 0
set input_diodes 0
foreach port_name $early_ports {
  set loads [[[$block findBTerm $port_name] getNet] getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    puts "change stage: $port_name has no port buffer as its only load, no delay cell"
    continue
  }
  set buffer_inst [[lindex $loads 0] getInst]
  set buffer_output [get_pins -of_objects [get_cells [string map {\\ {}} [$buffer_inst getName]]] -filter "direction == output"]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$buffer_inst findITerm X] getNet] getITerms] {
    if {[$iterm getInst] eq $buffer_inst || [$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    # a block's pin is approached from outside its edge
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set x [expr {$x - [ord::microns_to_dbu 10.0]}]
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set loc [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  insert_buffer -buffer_cell $eco_delay_cell -net [get_nets -of_objects $buffer_output] \
    -buffer_name eco_input_delay_$delayed_inputs -net_name eco_input_delay_net_$delayed_inputs \
    -location [list [ord::dbu_to_microns [lindex $loc 0]] [ord::dbu_to_microns [lindex $loc 1]]]
  # The port buffer's long wire now ends at the delay cell's gate, where it ended at an engine's pin
  # with a diode beside it (flow/block_diodes.tcl), so the delay cell gets a diode of its own on that
  # wire. Without it four such wires of the scan inputs, 1,600 um from the west edge to engine 0,
  # were over the antenna ratio, and routing them again above Metal2 along the whole band stalled
  # the router's guide-tile pass for over half an hour (the top's change stage after trial
  # top-route-18).
  if {[info exists block_diode_cell]} {
    set diode_master [[ord::get_db] findMaster $block_diode_cell]
    foreach mterm [$diode_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set diode_pin [$mterm getName]
      }
    }
    set wire_net [[$buffer_inst findITerm X] getNet]
    foreach iterm [$wire_net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $eco_delay_cell} {
        # the second pass names its own, since the first pass's names stand in the database
        set diode [odb::dbInst_create $block $diode_master \
          [expr {$pass == 1 ? "eco_input_diode" : "eco_2_input_diode"}]_$delayed_inputs]
        $diode setLocation {*}[[$iterm getInst] getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm $diode_pin] connect $wire_net
        incr input_diodes
      }
    }
  }
  incr delayed_inputs
}
puts "change stage: $delayed_inputs input ports with a delay cell after their buffer, $input_diodes diodes on their wires"
# a resized cell that was fixed in place (an sram read capture) is legalized like the new ones,
# since a stronger cell is wider and overlapped its neighbours where it stood (trial engine-ndr-1)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
# only new and resized cells move: every other placed cell is locked while legalizing
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]
      || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
      || [dict exists $moved_ties $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# Where a changed cell finds no gap, the unchanged cells near the changed ones may move as well:
# the top's left column is packed so tightly that an upsized register found no gap of its width
# within 100 um and five rows (DPL-0036 in trial top-route-18's change stage). The first attempt
# moves only the changed cells, so a block that legalizes that way is unchanged by this.
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend movable [list $inst [$inst getLocation]]
  }
}
if {[catch {detailed_placement -max_displacement {100 20}} err]} {
  puts "change stage: legalization with every unchanged cell locked failed ($err)"
  set reach_x [ord::microns_to_dbu 20.0]
  set reach_y [ord::microns_to_dbu 8.0]
  set boxes_near {}
  foreach entry $movable {
    lassign $entry inst loc
    $inst setLocation {*}$loc
    set b [$inst getBBox]
    lappend boxes_near [list [expr {[$b xMin] - $reach_x}] [expr {[$b yMin] - $reach_y}] \
      [expr {[$b xMax] + $reach_x}] [expr {[$b yMax] + $reach_y}]]
  }
  set still_locked {}
  set freed 0
  foreach inst $locked {
    # the clock tree stays where it was built: freed, two leaf buffers of the engine moved by one
    # site, and sign-off's frozen clock tree failed (trial engine-eco-3)
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
    if {$clock_driver} {
      lappend still_locked $inst
      continue
    }
    set b [$inst getBBox]
    set near 0
    foreach box $boxes_near {
      lassign $box x0 y0 x1 y1
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        set near 1
        break
      }
    }
    if {$near} {
      $inst setPlacementStatus PLACED
      incr freed
    } else {
      lappend still_locked $inst
    }
  }
  puts "change stage: $freed unchanged cells within 20 um and two rows of a changed cell may move (clock tree cells stay)"
  detailed_placement -max_displacement {100 20}
  set locked $still_locked
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the changed cells, each with a box around its old and new place
set margin [ord::microns_to_dbu 4.0]
set touched [dict create]
set boxes [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set b [$inst getBBox]
  lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] x0 y0 x1 y1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master ox0 oy0 ox1 oy1
    if {$master eq [[$inst getMaster] getName] && $ox0 == $x0 && $oy0 == $y0} {
      # an unchanged cell whose pin changed nets still counts
      set moved 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set key $name/[[$iterm getMTerm] getName]
        if {![dict exists $pin_nets $key] || [dict get $pin_nets $key] ne [$net getName]} {
          set moved 1
        }
      }
      if {!$moved} continue
    }
    # a moved tie has nothing left at its old place
    if {![dict exists $moved_ties $name]} {
      set x0 [expr {min($x0, $ox0)}]
      set y0 [expr {min($y0, $oy0)}]
      set x1 [expr {max($x1, $ox1)}]
      set y1 [expr {max($y1, $oy1)}]
    }
  }
  incr changed
  set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
    dict lappend boxes [$net getName] $box
  }
}

# guides: every net keeps its own (a new net would take those of the nets its pins were on before);
# each changed cell's box, grown to the nearest pin of the net on another cell, joins on Metal1 and Metal2
set tech [ord::get_db_tech]
set m1 [$tech findLayer Metal1]
set m2 [$tech findLayer Metal2]
proc put_guides {net guides} {
  foreach g $guides {
    lassign $g layer via x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}
dict for {name net} $touched {
  $net clearGuides
  if {[dict exists $saved $name]} {
    put_guides $net [dict get $saved $name]
  }
  set parents {}
  foreach iterm [$net getITerms] {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $pin_nets $key] && [dict get $pin_nets $key] ne $name} {
      dict set parents [dict get $pin_nets $key] 1
    }
  }
  foreach parent [dict keys $parents] {
    if {[dict exists $saved $parent]} {
      put_guides $net [dict get $saved $parent]
    }
  }
  foreach box [dict get $boxes $name] {
    lassign $box x0 y0 x1 y1
    set best {}
    set best_distance -1
    foreach iterm [$net getITerms] {
      set ib [[$iterm getInst] getBBox]
      set cx [expr {([$ib xMin] + [$ib xMax]) / 2}]
      set cy [expr {([$ib yMin] + [$ib yMax]) / 2}]
      if {$cx > $x0 + $margin && $cx < $x1 - $margin && $cy > $y0 + $margin && $cy < $y1 - $margin} continue
      set distance [expr {abs($cx - ($x0 + $x1) / 2) + abs($cy - ($y0 + $y1) / 2)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best [list $cx $cy]
      }
    }
    if {[llength $best]} {
      lassign $best cx cy
      set x0 [expr {min($x0, $cx - $margin)}]
      set y0 [expr {min($y0, $cy - $margin)}]
      set x1 [expr {max($x1, $cx + $margin)}]
      set y1 [expr {max($y1, $cy + $margin)}]
    }
    odb::dbGuide_create $net $m1 $m2 [odb::new_Rect $x0 $y0 $x1 $y1] 0
    odb::dbGuide_create $net $m2 $m1 [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "change stage: $changed cells new, resized or moved; [dict size $touched] nets routed again"

filler_placement $fill_cells
global_connect
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
# A net over the antenna ratio here has a long Metal1 or Metal2 run on a gate, which a diode beside
# the gate did not cure: after top-signoff-6's route stage the two such nets ran 208 um along the
# die edge on Metal2 and 166 um on Metal1, and two further rounds put five diodes on each without
# changing their ratios. Each such net is routed again with Metal1 and Metal2 only at its pins and
# Metal3 to Metal5 over the span of its pins, so that every gate climbs to Metal3 at once; a diode
# round as in the route stage then takes what is left.
proc route_above_metal2 {names} {
  global block fill_cells route_iterations out
  set tech [ord::get_db_tech]
  set m1 [$tech findLayer Metal1]
  set m2 [$tech findLayer Metal2]
  set m3 [$tech findLayer Metal3]
  set pin_margin [ord::microns_to_dbu 4.0]
  set span_margin [ord::microns_to_dbu 14.4]
  remove_fillers
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "change stage: antenna net $name not found"
      continue
    }
    $net clearGuides
    set span {}
    foreach iterm [$net getITerms] {
      # a macro's or an engine's pin is boxed by itself, not by the whole macro, which would open
      # Metal1 to Metal3 over an SRAM or an engine to the net
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set b [$iterm getBBox]
      } else {
        set b [[$iterm getInst] getBBox]
      }
      set box [list [expr {[$b xMin] - $pin_margin}] [expr {[$b yMin] - $pin_margin}] \
        [expr {[$b xMax] + $pin_margin}] [expr {[$b yMax] + $pin_margin}]]
      odb::dbGuide_create $net $m1 $m2 [odb::new_Rect {*}$box] 0
      odb::dbGuide_create $net $m2 $m1 [odb::new_Rect {*}$box] 0
      odb::dbGuide_create $net $m3 $m2 [odb::new_Rect {*}$box] 0
      if {![llength $span]} {
        set span $box
      } else {
        lassign $span x0 y0 x1 y1
        set span [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
          [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
      }
    }
    if {[llength [$net getBTerms]]} {
      puts "change stage: antenna net $name has a port pin"
    }
    lassign $span x0 y0 x1 y1
    set span [list [expr {$x0 - $span_margin}] [expr {$y0 - $span_margin}] \
      [expr {$x1 + $span_margin}] [expr {$y1 + $span_margin}]]
    foreach layer {Metal3 Metal4 Metal5} {
      odb::dbGuide_create $net [$tech findLayer $layer] $m3 [odb::new_Rect {*}$span] 0
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "change stage: antenna net $name routed again above Metal2"
  }
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
# Only nets whose pins span at most eco_reroute_span um2 are routed again so; a longer net goes to the
# diode rounds. Routed again above Metal2 over their whole spans, the top's write data nets
# u_blend.column_pair[27] (pins over 289 x 299 um) and net8737 (509 x 261 um) kept one tile of the
# router's guide-tile pass running for over half an hour (trials top-eco-3 and top-eco-6), and the
# engine's capture output tile_word[0][46] (558 x 703 um) stopped it with a C++ exception
# (vector::_M_fill_insert, trial engine-eco-4), while net5451 (216 x 62 um), net6020 (242 x 51 um)
# and tile_word[0][32] (52 x 624 um) were routed so and cured (engine-signoff-8). Left to the diode
# rounds, net5451 stayed at 231 against 200 (clean-release-3).
proc pin_span_area {net} {
  set x0 ""
  foreach iterm [$net getITerms] {
    # a pin on a macro counts by itself
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set b [$iterm getBBox]
    } else {
      set b [[$iterm getInst] getBBox]
    }
    if {$x0 eq ""} {
      lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$b xMin])}]
      set y0 [expr {min($y0, [$b yMin])}]
      set x1 [expr {max($x1, [$b xMax])}]
      set y1 [expr {max($y1, [$b yMax])}]
    }
  }
  if {$x0 eq ""} {
    return 0.0
  }
  return [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
}
if {[check_antennas -report_file $out/eco_antenna.rpt] > 0} {
  set short_nets {}
  foreach name [antenna_nets $out/eco_antenna.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set area [pin_span_area $net]
    if {[info exists eco_reroute_span] && $area > $eco_reroute_span} {
      puts [format "change stage: antenna net %s spans %.0f um2, left to the diode rounds" $name $area]
    } else {
      lappend short_nets $name
    }
  }
  if {[llength $short_nets]} {
    route_above_metal2 $short_nets
  }
}
source flow/antenna_round.tcl
for {set round 0} {$round < 2 && [check_antennas -report_file $out/eco_antenna.rpt] > 0} {incr round} {
  remove_fillers
  antenna_round_keep_guides
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
puts "antenna nets after the change: [check_antennas -report_file $out/eco_antenna_final.rpt]"

write_db $out/$output.odb
read_extracted [expr {$pass == 1 ? "eco_1_after" : "eco_after"}] $out/$output.odb
report_electrical after
