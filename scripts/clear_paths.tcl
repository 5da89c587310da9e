set corner $::env(CLEAR_CORNER)
set margin $::env(CLEAR_MARGIN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# liberty of one corner, as flat timing reads it
set files [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[lindex $files 0].lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_[lindex $files 1].lib
}
read_verilog $::env(CLEAR_NETLIST)
link_design wcc_engine
read_spef $::env(CLEAR_SPEF)

set ::MODE func
set ::clock_tree_built 1
read_sdc flow/wcc_engine/constraints.sdc

# The engine's reset synchronizer changes only at a clock edge, and the flip-flops it clears pass
# the clear on through their clear-to-output arcs, which timing leaves out by default. With those
# arcs on, every path from the synchronizer to the table SRAM is a clocked path.
set sta_preset_clear_arcs_enabled 1
set source [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" {u_reset_sync.released*}]
set macro [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist" *]
if {[llength $source] != 1 || [llength $macro] != 1} {
  puts "clear paths FAIL: [llength $source] reset synchronizer outputs and [llength $macro] table SRAMs found"
  exit 1
}
set sram_pins [get_pins -of_objects $macro -filter "direction == input"]
set status 0
foreach {kind flag} {hold min setup max} {
  set paths [find_timing_paths -path_delay $flag -from $source -to $sram_pins -group_path_count 1]
  if {![llength $paths]} {
    puts "clear paths FAIL: no $kind path from the reset synchronizer to the table SRAM"
    set status 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set verdict [expr {$slack >= $margin ? "PASS" : "FAIL"}]
  puts [format "clear paths %s %s: %+.3f ns at %s (margin %.3f) %s" $corner $kind $slack $endpoint $margin $verdict]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  report_checks -path_delay $flag -from $source -to $sram_pins -format full_clock_expanded -digits 3
}
exit $status
