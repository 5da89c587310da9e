# port buffers
# Every port that switches meets exactly one buffer beside its pin, so that the integrator's wire
# drives one known input and each output is driven by a known cell. The clock ports keep their root
# gates beside the clock entry instead. All ports of the top stand on its west edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [lindex [get_lib_cells */$port_buffer_cell] 0]
set clock_ports {clk hclk}
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports skips inputs under case analysis, as scan_en and test_mode are in this session
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net [get_nets [[[$block findBTerm $port] getNet] getName]] \
    -buffer_name port_buffer_$port
}

# each port buffer starts at its pin, and legalization packs them along the edge
set buffered 0
set missing 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {[llength $cells] != 1 || [[[lindex $cells 0] getMaster] getName] ne $port_buffer_cell} {
    puts "port [$bterm getName] without its own buffer"
    incr missing
    continue
  }
  set inst [lindex $cells 0]
  set box [$bterm getBBox]
  $inst setLocation [$core xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  incr buffered
}
puts "port buffers: $buffered for [llength [$block getBTerms]] ports, $missing without"
