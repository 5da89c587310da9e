source flow/lib.tcl
read_stage scan

# outline
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site CoreSite
source flow/tracks.tcl
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set core_x1 [ord::dbu_to_microns [$core_box xMax]]
set core_y1 [ord::dbu_to_microns [$core_box yMax]]

# engines in a row from the east end, west to east in name order, each the full core height
proc place_fixed {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
set engines [macros_of wcc_engine]
set engine_y $core_y0
set engine_pitch [expr {$engine_width + $engine_channel}]
set engine_x0 [expr {$core_x1 - $east_strip - [llength $engines] * $engine_pitch + $engine_channel}]
foreach engine $engines {
  set index [lsearch $engines $engine]
  place_fixed $engine [expr {$engine_x0 + $index * $engine_pitch}] $engine_y R0
}
set top_region_x1 $engine_x0

# blend srams lie flat in two columns, the west one at the core's west edge and the east one just
# short of engine 0, two deep along the north and south edges, every one with its pins to the south
# in the north half and to the north in the south half; the inner srams face the band between the
# halves, which stays free for the stream, bus and blend logic and for the routes from the ports to
# the engines, and the edge srams face a pin channel behind the inner ones, so that only their own
# nets cross an sram. The gap between the columns is what the region's width leaves; a second gap
# of 13 um at engine 0 left a corner there whose global route overflowed.
set srams_placed [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_columns [dict create]
set index 0
foreach sram $srams_placed {
  set pair [expr {$index / 2}]
  set column [expr {$pair % 2}]
  set inner [expr {$index % 2}]
  set x [expr {ceil($core_x0 / 0.48) * 0.48}]
  if {$column} {
    set x [expr {floor(($top_region_x1 - $sram_east_gap - $sram_width) / 0.48) * 0.48}]
  }
  if {$pair < 2} {
    set y [expr {$core_y1 - $sram_height - $inner * ($sram_height + $sram_pin_channel)}]
    set orientation R0
  } else {
    set y [expr {$core_y0 + $inner * ($sram_height + $sram_pin_channel)}]
    set orientation MX
  }
  place_macro -macro_name $sram -location [list $x $y] -orientation $orientation -exact
  [$block findInst $sram] setPlacementStatus FIRM
  dict set sram_columns $sram $column
  incr index
}

# rows stop at the engines, whose channels keep their rows for ties and repeaters, and a hard
# blockage keeps a halo clear above and below every sram and the whole width of its column
cut_rows -halo_width_x 0 -halo_width_y 0
set halo [ord::microns_to_dbu $macro_halo]
set west_column_x1 [expr {ceil($core_x0 / 0.48) * 0.48 + $sram_width}]
set east_column_x0 [expr {floor(($top_region_x1 - $sram_east_gap - $sram_width) / 0.48) * 0.48}]
set column_spans [list [list $core_x0 $east_column_x0] [list $west_column_x1 $top_region_x1]]
foreach sram $srams_placed {
  set box [[$block findInst $sram] getBBox]
  lassign [lindex $column_spans [dict get $sram_columns $sram]] x0 x1
  odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [expr {[$box yMin] - $halo}] \
    [ord::microns_to_dbu $x1] [expr {[$box yMax] + $halo}]
}

# rows beside an sram give up the span of its halo: no cell may sit there, and the power grid's
# Metal1 rail on a row that ran up to the sram ended 0.06 um from the sram's own Metal1 (M1.b in
# top-signoff-3); the rail now ends a halo away
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set keepouts {}
  foreach sram $srams_placed {
    set sram_box [[$block findInst $sram] getBBox]
    if {[$sram_box yMin] >= [$box yMax] || [$sram_box yMax] <= [$box yMin]} continue
    lassign [lindex $column_spans [dict get $sram_columns $sram]] x0 x1
    lappend keepouts [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $x1]]
  }
  if {$keepouts eq ""} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set x0 [$box xMin]
  set x1 [$box xMax]
  # the row's spans that no halo takes, on its own site grid
  set pieces {}
  set start $x0
  foreach keepout [lsort -integer -index 0 $keepouts] {
    lassign $keepout a b
    if {$b <= $start || $a >= $x1} continue
    if {$a > $start} {
      lappend pieces [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $x1} {
    lappend pieces [list $start $x1]
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $x0 $x1]} continue
  set name [$row getName]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece a b
    set a [expr {$x0 + (($a - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($b - $a) / $site_width}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_trim$index $site $a $y $orient HORIZONTAL $sites $site_width
    incr index
  }
  incr trimmed
}
puts "rows trimmed at the srams' halos: $trimmed"

# read capture registers
source flow/wcc/sram_cells.tcl

# all ports on the west edge
source flow/wcc/pins.tcl

write_db $out/floorplan.odb
