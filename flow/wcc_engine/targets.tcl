# floorplan and scan targets
set start_utilization 52.0
set max_utilization 70.0
set scan_stitched 1
set clock_ports {clk}
set east_ports {fwd_e* ret_e* *_thru}
set slot_pairs {rst_n_thru rst_n scan_en_thru scan_en test_mode_thru test_mode}
for {set bit 0} {$bit < 44} {incr bit} {
  lappend slot_pairs "fwd_e0\[$bit\]" [expr {$bit < 38 ? "fwd_w0\[$bit\]" : "scan_in\[[expr {$bit - 38}]\]"}]
  lappend slot_pairs "fwd_e1\[$bit\]" "fwd_w1\[$bit\]" "fwd_e2\[$bit\]" "fwd_w2\[$bit\]"
}
for {set bit 0} {$bit < 41} {incr bit} {
  lappend slot_pairs "ret_e0\[$bit\]" [expr {$bit < 35 ? "ret_w0\[$bit\]" : "scan_out\[[expr {$bit - 35}]\]"}]
  lappend slot_pairs "ret_e1\[$bit\]" "ret_w1\[$bit\]" "ret_e2\[$bit\]" "ret_w2\[$bit\]"
}
# srams face the logic band between them
proc sram_facing {inst} {
  set die [[ord::get_db_block] getDieArea]
  return [expr {[y_center [$inst getBBox]] > [y_center $die] ? "south" : "north"}]
}
