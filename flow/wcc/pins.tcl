# grouped by interface around mid-height, the clocks in the middle beside the root gates
set groups {
  {ahb_hrdata ahb_hreadyout ahb_hresp}
  {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}
  {hclk hresetn}
  {m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready}
  {clk rst_n}
  {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}
  {test_mode scan_en}
  {scan_in scan_out}
}
set pin_pitch 0.84
set group_gap 3.36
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

set stack 0.0
foreach group $groups {
  set stack [expr {$stack + [llength [port_bits $group]] * $pin_pitch + $group_gap}]
}
set y [expr {round(($die_height - $stack) / 2.0 / 0.42) * 0.42}]
foreach group $groups {
  foreach name [port_bits $group] {
    place_pin -pin_name $name -layer $pin_layer -location [list 0.0 $y] -pin_size {1.2 0.2} -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
  set y [expr {$y + $group_gap}]
}
