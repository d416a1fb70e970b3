# Cell census of a stage database

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(CENSUS_STAGE)
set output $::env(CENSUS_OUTPUT)
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The cell that drives a net, or the port, or -
proc net_driver {net} {
  set driver -
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
    }
  }
  if {$driver eq "-" && [llength [$net getBTerms]] > 0} {
    set driver "port:[[lindex [$net getBTerms] 0] getName]"
  }
  return $driver
}

# Write each cell with its master, the driver of its first input and its load count
# A clock net stands in for a cell with no other input, and a clock gate's
# driver is its clock pin's, so that each clock tree can be walked to its clock.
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
  set clock_driver -
  set gate_driver -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match *lgcp* $master]} {
      set gate_driver [net_driver $net]
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal] && $clock_driver eq "-"} {
      set clock_driver [net_driver $net]
    }
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal] && !$input_done} {
      set input_done 1
      set driver [net_driver $net]
    } elseif {[$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {[string match *lgcp* $master]} {
    set driver $gate_driver
  } elseif {$driver eq "-"} {
    set driver $clock_driver
  }
  lassign [$inst getLocation] x y
  puts $file [join [list [$inst getName] $master $driver $loads [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] "\t"]
}
close $file
puts "census: $stage written to $output"
