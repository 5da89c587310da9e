set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow typ fast}

# abstract and timing views of the block, as a chip reads them
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $views/wcc/wcc.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/wcc/wcc_$corner.lib
}
read_verilog $::env(WRAPPER)
link_design wcc_wrapper

# an empty outline with the block placed 60 um in from its south-west corner
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
initialize_floorplan -die_area {0 0 6600 1740} -core_area {60 60 6540 1680} -site CoreSite
set block [ord::get_db_block]
set inst [$block findInst u_wcc]
$inst setOrigin [expr {60 * $dbu}] [expr {60 * $dbu}]
$inst setPlacementStatus FIRM
set master [$inst getMaster]
puts "read master [$master getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] placed [$inst getPlacementStatus]"

# pins, supplies and obstructions as read
set signals 0
set west 0
set layers {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    set supply_layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    puts "read supply [$mterm getName] $type [lsort -unique $supply_layers] [llength $supply_layers]"
    continue
  }
  incr signals
  set iterm [$inst findITerm [$mterm getName]]
  set box [$iterm getBBox]
  if {[$box xMin] == [lindex [$inst getOrigin] 0]} {
    incr west
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend layers [[$geometry getTechLayer] getName]
    }
  }
}
puts "read pins $signals west $west layers [lsort -unique $layers]"
set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [[$box getTechLayer] getName]
}
puts "read obstructions [llength $obstructions] [lsort -unique $obstructions]"

# register-less paths through the block's timing views
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The clocks stay ideal, so the block's clock tree delay comes off its checks, as a chip tree balanced
# to the block's insertion delay would give. A propagated clock with no tree before the block would
# take the external delays from the block's clock pin, 1.6 ns ahead of its registers.
set_input_delay 3.4 -clock clk [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_output_delay 3.8 -clock clk [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set into [get_pins {u_wcc/s_axis_t*}]
set out_of [get_ports {m_axis_t*}]
foreach corner $corners {
  foreach {kind delay} {input max input min output max output min} {
    set arguments [expr {$kind eq "input" ? [list -to $into] : [list -to $out_of]}]
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay {*}$arguments] 0]
    if {$path eq ""} {
      puts "read path $corner $kind $delay none"
      continue
    }
    puts "read path $corner $kind $delay [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
  report_checks -corner $corner -path_delay max -to $into -digits 3
  report_checks -corner $corner -path_delay max -to $out_of -digits 3
}
puts "read done"
