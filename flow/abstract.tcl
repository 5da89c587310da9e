source flow/lib.tcl
read_db $out/[expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}].odb

# Metal1 to Metal5 belong to the engine, so the top sees them closed over the whole block
write_abstract_lef -bloat_occupied_layers $out/${top}_bare.lef

# TopMetal1 carries only the supply straps, which are pins already; a closed TopMetal1 would
# keep the top's grid from dropping vias onto them
set file [open $out/${top}_bare.lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set skipping 0
foreach line $lines {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set skipping [expr {$in_obs && $layer eq $supply_pin_layer}]
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skipping 0
  } elseif {![info exists in_obs]} {
    set in_obs 0
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set file [open $out/${top}_bare.lef w]
puts -nonewline $file [join $kept "\n"]
close $file
