set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}

# flat design, top and engine netlists
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design wcc

create_clock -name clk -period $::env(PERIOD_NS) [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_propagated_clock [all_clocks]

# parasitics, the top's own and one copy of the engine's for every instance
set engines [get_cells -filter "ref_name == wcc_engine"]
puts "engines [llength $engines]"
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $::env(ENGINE_SPEF)
  }
}
report_parasitic_annotation

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
puts "activity begin"
report_activity_annotation
puts "activity end"

# the SRAM macros are reported alone and taken out of the total by the caller
set macros [get_cells -hier -filter "ref_name =~ RM_IHPSG13_*"]
puts "sram macros [llength $macros]"
puts "power total"
report_power -digits 6 -format json
puts "power sram"
report_power -digits 6 -instances $macros
puts "power end"
