source flow/lib.tcl
read_stage global_place
apply_dont_use

# electrical repair before legalizing
estimate_parasitics -placement
repair_design

# setup repair in functional mode, where scan_en and test_mode are held as sign-off holds them;
# the flow mode leaves both free and would spend the repair on scan enable fanout
set ::MODE func
read_sdc flow/$level/constraints.sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 200
set ::MODE flow
read_sdc flow/$level/constraints.sdc
global_connect

# repair buffers join no group, so they are put in the fence, and may move far to reach it
set group [[ord::get_db_block] findGroup logic]
if {$group ne "NULL"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/place.odb
