# Core clock tree picture

source [file join [file dirname [info script]] picture_layout.tcl]

# Select the core clock's nets, from its port through buffers and gates
set block [ord::get_db_block]
set todo [list [[$block findBTerm core_clk] getNet]]
set seen [dict create]
while {[llength $todo] > 0} {
  set todo [lassign $todo net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
}
puts "picture: [dict size $seen] core clock nets"

# Draw the other clocks' nets as signals, which are hidden
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $seen [$net getName]]} {
    $net setSigType SIGNAL
  }
}

# Draw the die with the core clock's nets and the macros
set options {}
foreach {control value} {
  "Instances/Physical/Fill cell" false
  "Instances/StdCells/Sequential" false
  "Instances/StdCells/Combinational" false
  Nets/Power false
  Nets/Ground false
  Nets/Signal false
  Nets/Reset false
  Nets/Scan false
  Nets/Clock true
} {
  lappend options -display_option [list $control $value]
}
puts "picture: writing $image"
save_image -width $width {*}$options $image
