source flow/lib.tcl
read_stage pdn
apply_dont_use
source flow/ties.tcl

# fence the cells off the hard blocks: the initial placement drops some on a block, whose bins
# are full everywhere, and the placer can't move them out again
if {[llength $hard_blocks]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block logic]
  set x0 [$core xMin]
  foreach name [macros_of [lindex $hard_blocks 0]] {
    set box [[$block findInst $name] getBBox]
    odb::dbBox_create $region $x0 [$core yMin] [$box xMin] [$core yMax]
    set x0 [$box xMax]
  }
  odb::dbBox_create $region $x0 [$core yMin] [$core xMax] [$core yMax]
  set group [odb::dbGroup_create $region logic]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
}

global_placement -density $place_density {*}$place_modes
global_connect
estimate_parasitics -placement
report_stage

write_db $out/global_place.odb
