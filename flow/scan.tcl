source flow/lib.tcl
read_physical
read_verilog $out/synth.v
link_design $top

# replace flops by their scan twins while no grid exists, since scan_replace crashes once one does
set_dft_config -max_length $scan_max_length -max_chains $scan_chains -clock_mixing no_mix
report_dft_config
scan_replace
source flow/stitch.tcl
stitch_chains $scan_domains
set scan_cells [get_cells -filter "ref_name =~ sg13g2_sdf*"]
set plain_cells [get_cells -filter "ref_name =~ sg13g2_df*"]
puts "scan flops [llength $scan_cells], plain flops [llength $plain_cells]"

write_db $out/scan.odb
write_verilog $out/scan.v
