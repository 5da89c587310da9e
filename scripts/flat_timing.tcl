# development parasitics of a placed level, estimated in openroad as the flow does before routing
if {[info exists ::env(FLAT_ESTIMATE_DB)]} {
  source flow/lib.tcl
  read_db $::env(FLAT_ESTIMATE_DB)
  set_parasitics
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
  exit
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# liberty of this corner alone
set corner_files {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} typ {typ_1p20V_25C typ_1p20V_25C}}
lassign [dict get $corner_files $corner] cell_suffix sram_suffix
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_suffix}.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_${sram_suffix}.lib
}

# both levels as one hierarchy
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design wcc
set engines {}
foreach cell [get_cells -filter "ref_name == wcc_engine" *] {
  lappend engines [get_full_name $cell]
}
set engines [lsort -dictionary $engines]
puts "flat engines [llength $engines] $engines"

# parasitics, the engine's once for every instance
set parasitics $::env(FLAT_PARASITICS)
if {$parasitics eq "spef"} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach engine $engines {
    read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
  }
}

# a scaled core clock, only for the run that must fail
set period_scale $::env(FLAT_PERIOD_SCALE)
if {$period_scale != 1.0} {
  rename create_clock create_clock_as_written
  proc create_clock {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set index [lsearch -exact $args -period]
    if {$name eq "clk" && $index >= 0} {
      incr index
      lset args $index [expr {[lindex $args $index] * $::period_scale}]
    }
    create_clock_as_written {*}$args
  }
}

# constraints as the flow reads them after the tree
set ::MODE $mode
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
# the constraints as applied, for the hand-off views
if {[info exists ::env(FLAT_WRITE_SDC)]} {
  write_sdc -no_timestamp -digits 4 $::env(FLAT_WRITE_SDC)
  puts "flat sdc $::env(FLAT_WRITE_SDC)"
  exit
}
foreach clock [all_clocks] {
  puts "flat clock [get_name $clock] [get_property $clock period] [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]"
}

# figures
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "flat setup_violations [sta::endpoint_violation_count max]"
puts "flat hold_violations [sta::endpoint_violation_count min]"

check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set stream [open $out/unconstrained.rpt]
set stated 0
set listed 0
set unread 0
set names {}
foreach line [split [read $stream] \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> stated]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    incr listed
    lappend names $name
  } elseif {$line ne ""} {
    incr unread
  }
}
close $stream
# check_setup lists an endpoint that only a max delay from an unclocked input bounds (the data pin
# of a reset synchronizer's first stage, which samples rst_n), though the timer times the path
# against that bound; such an endpoint counts as bounded when a timed path reaches it
set bounded 0
foreach name $names {
  set paths [find_timing_paths -path_delay max -to [get_pins -quiet $name]]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e10} {
    puts "flat bounded $name [format %.3f [get_property [lindex $paths 0] slack]]"
    incr bounded
  }
}
puts "flat unconstrained [expr {$stated == $listed && !$unread ? $listed - $bounded : "unread"}]"

# a driver whose net has no load needs no parasitics (the ignored bus inputs, the tree's dummy loads)
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set found 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && ![$other is_hierarchical] && [$other is_load]} {
      set found 1
      break
    }
  }
  $others finish
  return $found
}

if {$parasitics eq "spef"} {
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
  set stream [open $out/annotation.rpt]
  set annotation [split [read $stream] \n]
  close $stream
  set counts {}
  set kind ""
  set checked 0
  foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      dict set counts $kind [list $count 0]
    } elseif {[regexp {^ (\S+)$} $line -> driver] && $kind ne ""} {
      # a mismatched spef lists every driver, and those all count
      incr checked
      if {$checked <= 5000 && ![has_load $driver]} {
        lassign [dict get $counts $kind] count unloaded
        dict set counts $kind [list $count [incr unloaded]]
      }
    }
  }
  foreach kind {unannotated {partially unannotated}} {
    set figures {unread unread}
    if {[dict exists $counts $kind]} {
      lassign [dict get $counts $kind] count unloaded
      set figures [list [expr {$count - $unloaded}] $unloaded]
    }
    puts "flat [string map {{ } _} $kind] [join $figures { }]"
  }
} else {
  puts "flat unannotated none"
  puts "flat partially_unannotated none"
}

# engine registers timed where they stand
set registers [dict create]
set timed [dict create]
foreach engine $engines {
  dict set registers $engine 0
  dict set timed $engine {}
}
foreach cell [all_registers -cells] {
  if {[regexp {^([^/]+)/} [get_full_name $cell] -> owner] && [dict exists $registers $owner]} {
    dict incr registers $owner
  }
}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![regexp {^([^/]+)/(.*)/[^/]+$} $name -> owner register] || ![dict exists $registers $owner]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    dict set timed $owner $register 1
  }
}
foreach engine $engines {
  puts "flat engine_registers $engine [dict get $registers $engine] [dict size [dict get $timed $engine]]"
}

# test controls at each engine's own loads
foreach engine $engines {
  foreach port {test_mode scan_en} {
    set values {}
    foreach pin [get_pins -of_objects [get_nets $engine/$port]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      lappend values [sta::pin_sim_logic_value $pin]
    }
    puts "flat engine_control $engine/$port [llength $values] [lsort -unique $values]"
  }
}

# worst paths
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
# the 300 worst endpoints with one path each, to read the path families behind the worst one;
# a record for the run notes, not judged here
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format summary -digits 3 > $out/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 300 -endpoint_path_count 1 -format summary -digits 3 > $out/hold_endpoints.rpt
# worst slack through each group of the block's ports, for the integration manual; a record, not judged
proc port_slack {direction patterns delay} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq $direction} {
        lappend ports $port
      }
    }
  }
  if {$ports eq {}} {
    return none
  }
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $key $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return untimed
  }
  return [format %.3f $worst]
}
set stream [open $out/ports.rpt w]
puts $stream "ports direction setup_slack hold_slack"
foreach {name direction patterns} {
  s_axis_inputs input {s_axis_*}
  s_axis_tready output {s_axis_tready}
  m_axis_outputs output {m_axis_*}
  m_axis_tready input {m_axis_tready}
  ahb_inputs input {ahb_*}
  ahb_outputs output {ahb_*}
  scan_in input {scan_in*}
  scan_out output {scan_out*}
  rst_n input {rst_n}
  hresetn input {hresetn}
} {
  puts $stream "$name $direction [port_slack $direction $patterns max] [port_slack $direction $patterns min]"
}
close $stream
# the worst setup paths into the forward port registers (fwd), which the dispatcher's select drives;
# a record for runs/dispatch_select_1.rst, not judged
set forward_data {}
foreach cell [get_cells *] {
  if {[regexp {^fwd\[\d+\]\$_[A-Z]*DFF} [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend forward_data $pin
      }
    }
  }
}
set stream [open $out/forward_ports.rpt w]
puts $stream "forward port register data pins: [llength $forward_data]"
close $stream
if {[llength $forward_data]} {
  report_checks -path_delay max -to $forward_data -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out/forward_ports.rpt
  report_checks -path_delay max -to $forward_data -group_path_count 20 -endpoint_path_count 1 -format summary -digits 3 >> $out/forward_ports.rpt
}
puts "flat done"
