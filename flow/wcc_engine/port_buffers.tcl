# port buffers
# Every port meets exactly one buffer beside its pin, so that the top sees one buffer input on each
# pin and drives no internal net. They go in after the chains are stitched by location, which moves
# the scan ports.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set port_buffer [lindex [get_lib_cells */$port_buffer_cell] 0]
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set feed_buffer [lindex [get_lib_cells */$feed_buffer_cell] 0]
set feed_master [[ord::get_db] findMaster $feed_buffer_cell]
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports skips inputs under case analysis, as scan_en and test_mode are in this session, and
# outputs that they drive
foreach port {scan_en test_mode scan_en_thru test_mode_thru} {
  insert_buffer -buffer_cell $port_buffer -net [get_nets [[[$block findBTerm $port] getNet] getName]] \
    -buffer_name port_buffer_$port
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_x {bterm width} {
  global core die
  if {[[$bterm getBBox] xMin] == [$die xMin]} {
    return [$core xMin]
  }
  return [expr {[$core xMax] - $width}]
}

proc pin_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# feedthrough repeaters
# A slot crosses the engine through a buffer at each pin and one repeater in the middle, about
# 400 um apart along the strip once the channels are counted. buffer_ports leaves a slot input
# alone because its only load is the buffer that synthesis put between the ports: that buffer
# becomes the input's port buffer, and the repeater follows it. On the broadcast inputs, which have
# loads of their own, the buffer from synthesis is the repeater. The input's buffer and the repeater
# each drive about 500 um of a bus that runs in parallel across the engine: extracted, those wires
# read 166 to 189 fF, over twice the routed estimate, and a slot missed its 1.2 ns by 47 ps with
# sg13g2_buf_4 (engine sign-off run on the flow with the sign-off wire scaling), so both are
# $feed_buffer_cell.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set repeaters 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set east_buffer [driver_of [$bterm getNet]]
  if {$east_buffer eq "" || [[$east_buffer getMaster] getName] ne $port_buffer_cell} continue
  set feed [driver_of [[$east_buffer findITerm A] getNet]]
  if {$feed eq "" || ![string match sg13g2_buf* [[$feed getMaster] getName]]} continue
  set feed_input [[$feed findITerm A] getNet]
  set source [$feed_input getBTerms]
  if {[llength $source] == 1} {
    $feed swapMaster $feed_master
    set y [expr {([pin_y $bterm] + [pin_y $source]) / 2}]
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
    insert_buffer -buffer_cell $feed_buffer -net [get_nets [[[$feed findITerm X] getNet] getName]] \
      -location [list [ord::dbu_to_microns $middle] [ord::dbu_to_microns $y]] -buffer_name feed_repeater_$name
    incr repeaters
    continue
  }
  set input_buffer [driver_of $feed_input]
  if {$input_buffer eq "" || [[$input_buffer getMaster] getName] ni [list $port_buffer_cell $feed_buffer_cell]} continue
  if {[llength [[[$input_buffer findITerm A] getNet] getBTerms]] != 1} continue
  set source [[[$input_buffer findITerm A] getNet] getBTerms]
  $feed swapMaster $feed_master
  $input_buffer swapMaster $feed_master
  $feed setLocation $middle [expr {([pin_y $bterm] + [pin_y $source]) / 2}]
  $feed setPlacementStatus PLACED
  incr repeaters
}
puts "feedthrough repeaters: $repeaters"

# each port buffer starts at its pin, and legalization packs them along the edge
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {[llength $cells] != 1 || [[[lindex $cells 0] getMaster] getName] ni [list $port_buffer_cell $feed_buffer_cell]} {
    puts "port [$bterm getName] without its own buffer"
    continue
  }
  set inst [lindex $cells 0]
  $inst setLocation [pin_x $bterm [[$inst getMaster] getWidth]] [pin_y $bterm]
  $inst setPlacementStatus PLACED
  incr buffered
}
puts "port buffers: $buffered for [llength [$block getBTerms]] ports"
