source flow/lib.tcl

# hold is repaired in the flow mode, whose free scan_en and test_mode time the functional and the
# shift paths at once
set ::MODE flow
set ::clock_tree_built 1
read_db $out/cts_tree.odb
read_sdc flow/$level/constraints.sdc
set_parasitics
apply_dont_use

# scan_en and test_mode are constants in both sign-off modes, so only the free flow mode gives
# them a buffer tree; scan_en alone reaches every flip-flop
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalize_displacement
foreach port {scan_en test_mode} {
  puts "$port loads on its port net: [llength [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]]"
}

# input port nets are held, so that a hold delay goes behind the port buffer and the pin keeps the
# buffer as its only load
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
    lappend port_nets [get_nets [[$bterm getNet] getName]]
  }
}
set_dont_touch $port_nets

estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $port_nets
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/cts.odb
