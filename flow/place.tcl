source flow/lib.tcl
read_stage global_place
apply_dont_use

# setup repair in functional mode, where scan_en and test_mode are held as sign-off holds them;
# the flow mode leaves both free and would spend the repair on scan enable fanout
proc repair_setup_func {} {
  global level
  set ::MODE func
  read_sdc flow/$level/constraints.sdc
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_passes 200
  remove_rebuffer_chains
  set ::MODE flow
  read_sdc flow/$level/constraints.sdc
  global_connect
}

# repair_timing can string dozens of rebuffer cells in series on a side branch and then fail on
# it; every rebuffer that drives only another rebuffer is taken out again
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads [[[$inst findITerm X] getNet] getITerms]
    set others 0
    set rebuffers 0
    foreach iterm $loads {
      if {[$iterm isOutputSignal]} continue
      if {[string match rebuffer* [[$iterm getInst] getName]]} {
        incr rebuffers
      } else {
        incr others
      }
    }
    if {$rebuffers == 1 && $others == 0} {
      lappend chained [$inst getName]
    }
  }
  puts "rebuffers in chains: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

# repair buffers join no group, so they are put in the fence, and may move far to reach it
proc fence_new_cells {} {
  set group [[ord::get_db_block] findGroup logic]
  if {$group eq "NULL"} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}

# electrical repair before legalizing
estimate_parasitics -placement
repair_design
repair_setup_func
fence_new_cells
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring

# legalizing moves the repaired paths apart again, so a second round follows on legal cells
repair_setup_func
fence_new_cells
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

estimate_parasitics -placement
report_stage
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/place.odb
