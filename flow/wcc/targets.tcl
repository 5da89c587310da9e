# floorplan and scan targets
set start_utilization 52.0
set max_utilization 70.0
set scan_stitched 1
set east_ports {}
set slot_pairs {}
# blend srams face their partner across a pair channel
proc sram_facing {inst} {
  global blend_channel
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [[$other getMaster] getName] ne [[$inst getMaster] getName]} continue
    set other_box [$other getBBox]
    if {[y_center $other_box] != [y_center $box]} continue
    if {abs([ord::dbu_to_microns [expr {[$other_box xMin] - [$box xMax]}]] - $blend_channel) < 1.0} {
      return east
    }
    if {abs([ord::dbu_to_microns [expr {[$box xMin] - [$other_box xMax]}]] - $blend_channel) < 1.0} {
      return west
    }
  }
  return "no partner"
}
