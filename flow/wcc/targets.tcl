# floorplan and scan targets
set start_utilization 52.0
set max_utilization 70.0
set scan_stitched 1
set clock_ports {clk hclk}
set east_ports {}
set slot_pairs {}
# blend srams face the band between the north and south halves
proc sram_facing {inst} {
  set die [[ord::get_db_block] getDieArea]
  return [expr {[y_center [$inst getBBox]] > [y_center $die] ? "south" : "north"}]
}
