# slots stacked from south to north around mid-height, each bus at the same y on both edges
# so that a slot crosses a channel as a straight wire; lists are {west east}
set slots {
  {ret_w3             {}}
  {ret_w2             ret_e2}
  {ret_w1             ret_e1}
  {{ret_w0 scan_out}  ret_e0}
  {clk                {}}
  {rst_n              rst_n_thru}
  {scan_en            scan_en_thru}
  {test_mode          test_mode_thru}
  {{fwd_w0 scan_in}   fwd_e0}
  {fwd_w1             fwd_e1}
  {fwd_w2             fwd_e2}
  {fwd_w3             {}}
}
set pin_pitch 0.84
set slot_gap 3.36
set pin_layer [lindex $pin_layers 0]

proc port_bits {names} {
  set bits {}
  foreach name $names {
    set ports [get_ports -quiet "${name}\\\[*\\\]"]
    if {[llength $ports] == 0} {
      set ports [get_ports $name]
    }
    lappend bits {*}[lsort -dictionary [names_of $ports]]
  }
  return $bits
}

proc slot_height {slot} {
  global pin_pitch
  lassign $slot west east
  set count [expr {max([llength [port_bits $west]], [llength [port_bits $east]])}]
  return [expr {$count * $pin_pitch}]
}

set stack 0.0
foreach slot $slots {
  set stack [expr {$stack + [slot_height $slot] + $slot_gap}]
}
set track 0.42
set y [expr {round(($die_height - $stack) / 2.0 / $track) * $track}]

foreach slot $slots {
  lassign $slot west east
  foreach edge {west east} names [list $west $east] {
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    set pin_y $y
    foreach name [port_bits $names] {
      place_pin -pin_name $name -layer $pin_layer -location [list $x $pin_y] -pin_size {1.2 0.2} -force_to_die_boundary
      set pin_y [expr {$pin_y + $pin_pitch}]
    }
  }
  set y [expr {$y + [slot_height $slot] + $slot_gap}]
}
