# Cell census of a stage database

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(CENSUS_STAGE)
set output $::env(CENSUS_OUTPUT)
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write each cell with its master, the driver of its first input and its load count
set file [open $output w]
puts $file [join {instance master driver loads x_um y_um} "\t"]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    continue
  }
  set driver -
  set loads 0
  set input_done 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal] && !$input_done} {
      set input_done 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      if {$driver eq "-" && [llength [$net getBTerms]] > 0} {
        set driver "port:[[lindex [$net getBTerms] 0] getName]"
      }
    } elseif {[$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  lassign [$inst getLocation] x y
  puts $file [join [list [$inst getName] $master $driver $loads [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] "\t"]
}
close $file
puts "census: $stage written to $output"
