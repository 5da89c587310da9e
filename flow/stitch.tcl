# chains by clock domain, cut into equal lengths in name order so that each chain stays
# inside a few modules; every scan enable joins the scan_en port
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} {
        return [clock_root $pin]
      }
    }
  }
  return ""
}

proc stitch_chains {domains} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
      [$inst findITerm SCE] connect $enable
    }
  }
  foreach {clock first count} $domains {
    set members {}
    foreach name [lsort -dictionary $flops] {
      set inst [$block findInst $name]
      if {[clock_root [$inst findITerm CLK]] eq $clock} {
        lappend members $inst
      }
    }
    set length [expr {([llength $members] + $count - 1) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set cells [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      # a chain must not end on a synchronizer's first stage, so such a cell moves to the front
      if {[string match *first_stage* [[lindex $cells end] getName]]} {
        set cells [linsert [lrange $cells 0 end-1] 0 [lindex $cells end]]
      }
      set index [expr {$first + $chain}]
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach cell $cells {
        [$cell findITerm SCD] connect $net
        set q [$cell findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_[$cell getName]"]
          $q connect $net
        }
      }
      set out [$block findBTerm "scan_out\[$index\]"]
      $out disconnect
      $out connect $net
      puts "chain $index on $clock: [llength $cells] flops"
    }
  }
}
