source flow/lib.tcl
set database $out/global_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set failures {}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlapping {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "layout"}]

# constraints in one sign-off mode: every name matches, every endpoint is constrained
if {$part eq "constraints"} {
  set constraints flow/$level/constraints.sdc
  if {[info exists ::env(CHECK_SDC)]} {
    set constraints $::env(CHECK_SDC)
  }
  sta::redirect_string_begin
  read_sdc $constraints
  set sdc_messages [sta::redirect_string_end]
  foreach line [split $sdc_messages "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*not found*" $line]} {
      fail "sdc: $line"
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_messages [sta::redirect_string_end]
  # check_setup lists an endpoint that only a max delay from an unclocked input bounds (the data pin
  # of a reset synchronizer's first stage), though the path is timed against that bound; such an
  # endpoint passes when a timed path reaches it
  set listed {}
  set others {}
  foreach line [split [string trim $setup_messages] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string match "  *" $line] && [llength [get_pins -quiet [string trim $line]]] == 1} {
      lappend listed [string trim $line]
    } else {
      lappend others $line
    }
  }
  set bounded 0
  foreach name $listed {
    set paths [find_timing_paths -path_delay max -to [get_pins $name]]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e10} {
      puts "note: $name is bounded by a path exception ([format %.3f [get_property [lindex $paths 0] slack]] ns of slack)"
      incr bounded
    } else {
      fail "check_setup: unconstrained endpoint $name"
    }
  }
  foreach line $others {
    if {$bounded == [llength $listed] && [regexp {unconstrained endpoint} $line]} {
      continue
    }
    fail "check_setup: $line"
  }
}

if {$part eq "layout"} {
  # macros: fixed, inside the core, on the grid, apart from each other
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [rect_of [$inst getBBox]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus]"
    }
    lassign $box x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fail "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other ne $inst && [overlapping $box [rect_of [$other getBBox]]] && [string compare $name [$other getName]] < 0} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }

  # legal placement once the cells are put on rows
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
  }

  # supplies: every supply pin on its net, and each net one connected grid
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "grid $net: $message"
    }
  }
}

if {[llength $failures]} {
  puts "flow check: [llength $failures] failures"
  exit 1
}
puts "flow check: $part clean"
