# vmem metal fill and final views

source [file join [file dirname [info script]] setup.tcl]
load_stage 7_eco

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set keepout_y0 [expr {$die_height - $keepout_size}]

# Fill Metal1 to Metal3 around the keep-out
# The chip's process monitor is wired there on these layers, so the
# keep-out gets no fill below Metal4. Two areas cover the rest of the die.
density_fill -rules $::env(FILL_RULES_LOWER) -area [list 0 0 $die_width $keepout_y0]
density_fill -rules $::env(FILL_RULES_LOWER) -area [list $keepout_size $keepout_y0 $die_width $die_height]

# Fill Metal4 to TopMetal1 everywhere
density_fill -rules $::env(FILL_RULES_UPPER) -area [list 0 0 $die_width $die_height]

# Count the fill by layer
set kx1 [expr {round($keepout_size * $dbu)}]
set ky0 [expr {round($keepout_y0 * $dbu)}]
set counts [dict create]
set inside 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  dict incr counts $layer
  set box [$fill getRect]
  if {[lsearch {Metal1 Metal2 Metal3} $layer] >= 0 && [$box xMin] < $kx1 && [$box yMax] > $ky0} {
    incr inside
  }
}
dict for {layer count} $counts {
  puts "finish: $count fill shapes on $layer"
}
if {$inside > 0} {
  error "finish: $inside Metal1 to Metal3 fill shapes in the keep-out"
}

# Write the final views
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $flow_dir/final.v
puts "finish: done"
