# Chains of series buffers that the setup repair strung along a path and left there. A series
# buffer is a repair buffer (rebuffer*) that is the only load of its input net and drives a single
# load. A chain is a run of series buffers, each driving the next; when the chain's driver and its
# last load stand within eco_chain_reach um of each other, the chain adds delay and nothing else,
# and all its cells go. clean-signoff-5's engine signed off at +0.083 ns on
# u_spectrum_mul.common_high[10], whose path ran through 24 such buffers (2.6 ns) within a box of
# 21 by 23 um, and 549 of its 2,013 repair buffers drove only another one.
proc series_buffer {inst} {
  if {![string match rebuffer* [$inst getName]]} {
    return 0
  }
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[$iterm isInputSignal]} {
      set in $iterm
    } elseif {[$iterm isOutputSignal]} {
      set out $iterm
    }
  }
  if {$in eq "" || $out eq ""} {
    return 0
  }
  foreach net [list [$in getNet] [$out getNet]] {
    if {[llength [$net getBTerms]]} {
      return 0
    }
  }
  set in_loads 0
  foreach iterm [[$in getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr in_loads
    }
  }
  set out_loads {}
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend out_loads $iterm
    }
  }
  return [expr {$in_loads == 1 && [llength $out_loads] == 1}]
}

# the one load of a series buffer, and the driver of its input
proc series_load {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}
proc series_driver {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc remove_chains {reach min_length} {
  set block [ord::get_db_block]
  set series [dict create]
  foreach inst [$block getInsts] {
    if {[series_buffer $inst]} {
      dict set series [$inst getName] $inst
    }
  }
  set limit [ord::microns_to_dbu $reach]
  set names {}
  set chains 0
  set kept 0
  dict for {name inst} $series {
    # a chain starts at a series buffer whose driver is not one
    set driver [series_driver $inst]
    if {$driver eq "" || [dict exists $series [[$driver getInst] getName]]} continue
    set chain [list $name]
    set load [series_load $inst]
    while {[dict exists $series [[$load getInst] getName]]} {
      set next [[$load getInst] getName]
      lappend chain $next
      set load [series_load [dict get $series $next]]
    }
    if {[llength $chain] < $min_length} continue
    lassign [$driver getAvgXY] found_d xd yd
    lassign [$load getAvgXY] found_l xl yl
    if {!$found_d || !$found_l || abs($xd - $xl) + abs($yd - $yl) > $limit} {
      incr kept
      continue
    }
    incr chains
    lappend names {*}$chain
  }
  puts "change stage: [llength $names] series buffers in $chains chains removed, $kept chains longer than $reach um kept"
  # remove_buffers with no argument strips every buffer of the block, the clock tree too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
