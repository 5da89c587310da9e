set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# the kit's cells and SRAMs at this corner
set corner_files {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_files $corner] cell_suffix sram_suffix
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_suffix}.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_${sram_suffix}.lib
}

# flat netlist, its parasitics by instance and its constraints
read_verilog $views/wcc/wcc_flat.v
link_design wcc
foreach {instance file} $::env(VIEW_SPEF) {
  if {$instance eq "wcc"} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}
read_sdc $views/wcc/wcc_flat_${mode}_${corner}.sdc

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_parasitic_annotation
puts "read done"
