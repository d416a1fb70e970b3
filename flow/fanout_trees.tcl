# Tie cells and the scan enable tree

# Collect the loads behind a net through buffers and inverters
# Returns the buffers and inverters passed, and each load with the number
# of inverters ahead of it, modulo 2.
proc loads_behind {net} {
  set cells {}
  set loads {}
  set front [list $net 0]
  while {[llength $front] > 0} {
    set next {}
    foreach {net parity} $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] match kind] && ![$inst isDoNotTouch]} {
          lappend cells $inst
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next $output [expr {$kind eq "inv" ? 1 - $parity : $parity}]
          }
        } else {
          lappend loads [list $iterm $parity]
        }
      }
    }
    set front $next
  }
  return [list $cells $loads]
}

# Take the buffers and inverters of a tree out with their nets
proc strip_tree {cells} {
  foreach inst $cells {
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}

# Split pins into groups of at most size pins that lie close together
# Each cut halves the set across its longer side, at a multiple of the
# size, so that all groups but one are full.
proc cluster_pins {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -dictionary -index 2 $points]]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set cut [expr {($groups / 2) * $size}]
  set low [lmap point [lrange $sorted 0 [expr {$cut - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $sorted $cut end] {lindex $point 2}]
  return [concat [cluster_pins $low $size] [cluster_pins $high $size]]
}

# Drive each group of pins from a new cell at the group's centre
# Returns the input pins of the new cells. Nets and cells take different
# names, because a Verilog netlist cannot hold a net and an instance of
# one name.
proc drive_groups {block groups master prefix} {
  set db [ord::get_db]
  set inputs {}
  set index 0
  foreach group $groups {
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_out] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_out]
    [$inst getFirstOutput] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  return $inputs
}

# Give constant pins tie cells of their own
# Synthesis ties every register without a reset to one tie cell, and the
# placer's timing repair then buffers that net like any other, which spent
# about a thousand buffers on constants in run 016. Each group of eight
# close pins gets a tie cell instead. The ties are dont_touch, because
# repair would otherwise split them further for wire that a constant does
# not need.
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && ![$inst isDoNotTouch]} {
    lappend ties $inst
  }
}
set tie_buffers 0
set tie_cells 0
foreach inst $ties {
  set net [[$inst getFirstOutput] getNet]
  set value [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi"}]
  odb::dbInst_destroy $inst
  if {$net eq "NULL"} {
    continue
  }
  lassign [loads_behind $net] cells loads
  incr tie_buffers [llength $cells]
  strip_tree $cells
  foreach level {0 1} {
    set pins {}
    foreach load $loads {
      lassign $load iterm parity
      if {($value ^ $parity) == $level} {
        $iterm disconnect
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set groups [cluster_pins $pins 8]
    drive_groups $block $groups [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}] constant_tie
    incr tie_cells [llength $groups]
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {[string match constant_tie_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "trees: [llength $ties] tie cells with $tie_buffers buffers and inverters replaced by $tie_cells tie cells"

# Build the scan enable tree
# The enable is held by case analysis in both modes, so it needs only a
# tree within the fanout limit, clustered by place. A buffer next to the
# port drives the top of the tree, so that the port net stays short. The
# tree is dont_touch, because repair would otherwise take buffers out of it
# and then add others at the next stage.
set scan_net [[$block findBTerm scan_en] getNet]
lassign [loads_behind $scan_net] cells loads
strip_tree $cells
set pins {}
foreach load $loads {
  lassign $load iterm parity
  if {$parity != 0} {
    error "trees: scan_en reaches [[$iterm getInst] getName] through an odd number of inverters"
  }
  $iterm disconnect
  lappend pins $iterm
}
set tree_buffers 0
set master sg13g2_buf_2
while {[llength $pins] > 1} {
  set groups [cluster_pins $pins 8]
  set pins [drive_groups $block $groups $master scan_en_tree]
  incr tree_buffers [llength $groups]
  set master sg13g2_buf_4
}
[lindex $pins 0] connect $scan_net
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root [[lindex $pins 0] getInst]
$root setLocation [$port_box xMin] [$port_box yMin]
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "trees: [llength $cells] buffers on scan_en replaced by a tree of $tree_buffers"
