source flow/lib.tcl
read_stage floorplan

source flow/pdn_connect.tcl
set_voltage_domain -name Core -power VDD -ground VSS

# core grid: the Metal1 rails drop straight from upright TopMetal1 straps, which carry the
# block's pins; Metal5 runs along the rows like the rails, and pdngen leaves every rail
# unconnected with Metal5 straps between the two, so Metal5 is used only over the srams
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid: the stock grid stops at the srams, whose supply pins run upright on Metal4,
# so Metal5 straps cross the whole macro and take the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells $srams -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $sram_metal5_pitch -offset $sram_metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
write_db $out/pdn.odb
check_power_grid -net VDD
check_power_grid -net VSS
