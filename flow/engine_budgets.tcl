set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(MODE)

# routed engine at the slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_verilog build/wcc_engine/final.v
link_design wcc_engine
read_spef build/wcc_engine/final_slow.spef

# the engine's own constraints of this mode, with the budgets taken at the mean clock arrival
set ::MODE $mode
set ::clock_tree_built 1
read_sdc flow/wcc_engine/constraints.sdc
write_sdc -no_timestamp -digits 4 $::env(VIEW_OUT)/wcc_engine_$mode.sdc
foreach clock [all_clocks] {
  puts "budgets clock [get_name $clock] [get_property $clock period] mean arrival [format %.4f [mean_clock_arrival $clock]]"
}
