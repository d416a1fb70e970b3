# vmem layout setup

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set flow_dir $::env(FLOW_DIR)

set_thread_count $::env(THREADS)

# Read the physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $macro_cells {
  read_lef $sram/lef/$cell.lef
}

# Keep the technology LEF's cut resistances for extraction
set cut_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    dict set cut_resistance [$layer getName] [$layer getResistance]
  }
}

# Read the timing views at the slow and fast corners
# Setup binds at the slow corner and hold at the fast one, and repair sees
# both only when both are loaded.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell $macro_cells {
  read_liberty -corner slow $sram/lib/${cell}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${cell}_fast_1p32V_m55C.lib
}

# Read the previous stage
proc load_stage {stage} {
  read_db $::flow_dir/$stage.odb
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
}

# Keep cells out of repair
# Scan flops are placed by the scan scripts only, and the clock gates,
# latches and tri-state drivers are never added by repair.
set_dont_use {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dfrbp_* sg13g2_dfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
}

# The nets on the macros' data, mask and address inputs
# Returns each net once, with the first macro pin on it.
proc macro_pin_nets {block} {
  set found {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_(DIN|BM|ADDR)\[} [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lappend found $iterm $net
    }
  }
  return $found
}

# Move observation taps onto the macro pin nets
# Repair puts buffers, inverter pairs and hold delay cells between the net
# that an observation gate watches and the macro pin, and the nets after
# them are then not observed by scan capture. Only gates whose output
# reaches observation flops alone are touched, so no functional path moves.
# Where every input of an XOR can be moved onto a pin net of one macro, or
# comes from another XOR of the parity tree, whose net is used in test mode
# only, the inputs are moved and the XOR is placed at the middle of those
# pins: synthesis places the XORs far from the pins, and moving one input
# alone would hang a long branch on the pin net. Where an odd number of the
# moved inputs pass inverters, the XOR becomes an XNOR, or the XNOR an XOR,
# so that the logic is unchanged. Other observation gates, and XORs that
# cannot move whole, keep their place, and each input that can go onto a
# pin net without an inverter between is moved there; the caller repairs
# the branches that this leaves.
# Where repair split a net into several buffered branches, for example a
# byte enable that feeds eight mask pins, an input can go onto one branch
# only: it takes the branch with the most nets between it and the pin, so
# that the most nets become observed, and nets on the other branches stay
# as they were.
proc move_observation_taps {block} {
  set moves [dict create]
  set others [dict create]
  foreach {iterm pin_net} [macro_pin_nets $block] {
    set inst [$iterm getInst]

    # Walk back through buffers and inverters
    set net $pin_net
    set inverted 0
    set depth 0
    while 1 {
      set driver [observe_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName] match kind]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      incr depth
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      foreach load [$net getITerms] {
        set xor [$load getInst]
        set master [[$xor getMaster] getName]
        if {![$load isInputSignal] || [string match observe_branch_* [$xor getName]]} {
          continue
        }
        set move [list [[$load getMTerm] getName] [$pin_net getName] [$inst getName] $depth $inverted]
        if {[regexp {^sg13g2_x[n]?or2_} $master]} {
          dict lappend moves [$xor getName] $move
        } elseif {![regexp {^(sg13g2_(buf|inv|dlygate|s?df|dl|slgcp|lgcp)|RM_)} $master]} {
          dict lappend others [$xor getName] $move
        }
      }
    }
  }

  # Move the XORs whose inputs all go onto pins of one macro
  set moved 0
  set swapped 0
  dict for {name list} $moves {
    set xor [$block findInst $name]
    set terms {}
    foreach term [$xor getITerms] {
      if {[$term isInputSignal]} {
        lappend terms [[$term getMTerm] getName]
      }
    }

    # Choose one pin net for each input, on the first macro that all reach,
    # the deepest and then the first by name
    set choice {}
    foreach macro [lsort -unique [lmap move $list {lindex $move 2}]] {
      set best [dict create]
      foreach move [lsort -index 1 $list] {
        lassign $move term pin_name on depth inverted
        if {$on ne $macro} {
          continue
        }
        if {![dict exists $best $term] || $depth > [lindex [dict get $best $term] 3]} {
          dict set best $term $move
        }
      }
      set complete [expr {[dict size $best] > 0}]
      foreach term $terms {
        if {![dict exists $best $term] && ![parity_tree_input $xor $term]} {
          set complete 0
        }
      }
      if {$complete} {
        set choice $best
        break
      }
    }
    if {$choice eq {} || ![observation_only [observe_output $xor]]} {
      continue
    }

    # Connect the inputs to the chosen pin nets and place the XOR at the
    # middle of the macro pins on them; an input from the parity tree stays
    set sum_x 0
    set sum_y 0
    set pins 0
    set odd 0
    dict for {term move} $choice {
      lassign $move term pin_name macro depth inverted
      set pin_net [$block findNet $pin_name]
      set load [$xor findITerm $term]
      $load disconnect
      $load connect $pin_net
      set odd [expr {$odd ^ $inverted}]
      foreach iterm [$pin_net getITerms] {
        if {[[$iterm getInst] getName] eq $macro} {
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
          incr pins
        }
      }
    }
    if {$odd} {
      set xor [swap_parity_gate $block $xor]
      incr swapped
    }
    $xor setLocation [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]
    incr moved
    dict unset moves $name
  }

  # Move single inputs of the other observation gates
  # An XOR that cannot move as a whole, or a gate into which synthesis
  # merged part of the parity, keeps its place, and each of its inputs that
  # can go onto a pin net without an inverter between is moved there. The
  # branch that this hangs on the pin net is repaired with the rest.
  set inputs 0
  foreach {name list} [concat $moves $others] {
    set gate [$block findInst $name]
    if {$gate eq "NULL" || ![observation_only [observe_output $gate]]} {
      continue
    }
    set best [dict create]
    foreach move [lsort -index 1 $list] {
      lassign $move term pin_name macro depth inverted
      if {!$inverted && (![dict exists $best $term] || $depth > [lindex [dict get $best $term] 3])} {
        dict set best $term $move
      }
    }
    dict for {term move} $best {
      set load [$gate findITerm $term]
      $load disconnect
      $load connect [$block findNet [lindex $move 1]]
      incr inputs
    }
  }
  if {$swapped > 0} {
    global_connect
  }
  puts "taps: $moved observation XORs moved onto macro pin nets, $swapped of them turned between XOR and XNOR; $inputs single inputs moved"
  return [expr {$moved + $inputs}]
}

# Whether an input of an XOR comes from the parity tree alone: from another
# XOR whose output goes nowhere else. Such an input stays where it is when
# the XOR moves, and its net, used only in test mode, takes the long wire.
proc parity_tree_input {gate term} {
  set net [[$gate findITerm $term] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [observe_driver $net]
  if {$driver eq "" || ![regexp {^sg13g2_x[n]?or2_} [[$driver getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1}]
}

# The net on a cell's output
proc observe_output {gate} {
  foreach term [$gate getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# Whether a net reaches only observation flops, through the parity tree's
# XORs and through buffers and inverters, so that moving the cell that
# drives it changes no functional path. Repair strings inverter pairs into
# the parity trees, which put some observation flops 14 cells behind a tap
# (run 025), so the search goes 40 cells deep.
proc observation_only {net} {
  set nets [list $net]
  set flops 0
  for {set level 0} {$level < 40 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(x[n]?or2|buf|inv|dlygate)} $master]} {
          lappend next [observe_output $inst]
        } elseif {[string match *observe_q* [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
          incr flops
        } else {
          return 0
        }
      }
    }
    set nets $next
  }
  return [expr {[llength $nets] == 0 && $flops > 0}]
}

# Put an XNOR in place of an XOR, or an XOR in place of an XNOR
# The new cell keeps the name, inputs, output net and place of the old one.
proc swap_parity_gate {block gate} {
  set name [$gate getName]
  set old [[$gate getMaster] getName]
  if {[string match *xnor2* $old]} {
    set new [string map {xnor2 xor2} $old]
  } else {
    set new [string map {xor2 xnor2} $old]
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    error "taps: no cell $new to replace $old at $name"
  }
  set inputs [dict create]
  set output ""
  foreach term [$gate getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$term isOutputSignal]} {
      set output $net
    } elseif {[$term isInputSignal]} {
      dict set inputs [[$term getMTerm] getName] $net
    }
  }
  set orient [$gate getOrient]
  lassign [$gate getLocation] x y
  odb::dbInst_destroy $gate
  set gate [odb::dbInst_create $block $master $name]
  foreach term [$gate getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isOutputSignal] && $output ne ""} {
      $term connect $output
    } elseif {[$term isInputSignal] && [dict exists $inputs $pin]} {
      $term connect [dict get $inputs $pin]
    }
  }
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gate
}

# The cell that drives a net, or nothing
proc observe_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Observe the other branches of a split pin net
# A tap can sit on one branch only, so where repair split a pin net into
# buffered branches, for example a byte enable that feeds eight mask pins,
# the pins on the other branches stay unobserved. Each such branch P is
# folded into the tap's parity as tap ^ (P ^ S), where S is the net that P
# and the tap's branch share. P ^ S is constant, an XNOR taking the place
# of the XOR where an odd number of inverters lies between them, so the
# logic is unchanged. A fault on P alone flips the new term, and a fault on
# S flips the tap but not the term, so both stay observed. The pair goes
# next to P's pin and the fold next to the tap's gate, and the caller
# repairs the wires between. A branch that would exceed the fanout limit
# of 8 is left as it is.
proc observe_branches {block} {
  set added 0
  set left 0
  set index 0
  set limit 8
  split_full_branches $block $limit
  foreach {iterm pin_net} [macro_pin_nets $block] {
    if {[branch_loads $pin_net] ne "macro"} {
      continue
    }

    # Walk back towards the driver, and look for a tap beside each net
    set net $pin_net
    set inverted 0
    set chain [list [$pin_net getName]]
    set tap ""
    while {$tap eq ""} {
      set driver [observe_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName] match kind]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      lappend chain [$net getName]
      set tap [find_branch_tap $net $chain]
    }
    if {$tap eq ""} {
      incr left
      continue
    }
    if {[input_loads $net] >= $limit} {
      split_shared_net $block $net [lindex $chain end-1] $tap $limit
    }
    if {[input_loads $pin_net] >= $limit || [input_loads $net] >= $limit} {
      incr left
      continue
    }

    # Fold the branch into the tap's parity
    # Earlier stages' folds keep their names, so the numbering goes on
    # after them, past any name that repair left behind on a cell or a net
    # alone. Nets and cells take different names, because a Verilog
    # netlist cannot hold a net and an instance of one name.
    lassign $tap tap_net gate term
    while {[$block findInst "observe_branch_${index}_pair"] ne "NULL" || [$block findInst "observe_branch_${index}_fold"] ne "NULL"
           || [$block findNet "observe_branch_${index}_pair_out"] ne "NULL" || [$block findNet "observe_branch_${index}_fold_out"] ne "NULL"} {
      incr index
    }
    set cell [expr {$inverted ? "sg13g2_xnor2_1" : "sg13g2_xor2_1"}]
    set pair [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "observe_branch_${index}_pair"]
    set fold [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_xor2_1] "observe_branch_${index}_fold"]
    set pair_net [odb::dbNet_create $block "observe_branch_${index}_pair_out"]
    set fold_net [odb::dbNet_create $block "observe_branch_${index}_fold_out"]
    [$pair findITerm A] connect $pin_net
    [$pair findITerm B] connect $net
    [observe_output_term $pair] connect $pair_net
    [$fold findITerm A] connect $tap_net
    [$fold findITerm B] connect $pair_net
    [$fold findITerm X] connect $fold_net
    set load [$gate findITerm $term]
    $load disconnect
    $load connect $fold_net
    lassign [$iterm getAvgXY] found x y
    $pair setLocation $x $y
    $pair setPlacementStatus PLACED
    $fold setLocation {*}[$gate getLocation]
    $fold setPlacementStatus PLACED
    incr added
  }
  if {$added > 0} {
    global_connect
  }
  puts "taps: $added split pin net branches folded into the parity, $left left unobserved"
  return $added
}

# Make room for the pair gate on a full shared net
# A copy of the shared net's driver takes every load that leads neither to
# the branch being folded nor to the tap, so that the tap still watches the
# shared net itself. The branches moved to the copy are folded later
# against the net above it.
proc split_shared_net {block net towards_pin tap limit} {
  set driver [observe_driver $net]
  if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL" || [input_loads $input] >= $limit} {
    return 0
  }

  # Keep the loads towards the pin and towards the tap
  lassign $tap tap_net gate
  set keep [list [observe_driver [[ord::get_db_block] findNet $towards_pin]]]
  if {$tap_net eq $net} {
    lappend keep $gate
  } else {
    set current $tap_net
    while {[set upper [observe_driver $current]] ne ""} {
      set above [[$upper findITerm A] getNet]
      if {$above eq $net} {
        lappend keep $upper
        break
      }
      set current $above
    }
  }
  set moved {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [lsearch -exact $keep [$term getInst]] < 0} {
      lappend moved $term
    }
  }
  if {[llength $moved] == 0} {
    return 0
  }

  # Copy the driver and move the other loads
  set index 0
  while {[$block findInst "observe_shared_split_$index"] ne "NULL" || [$block findNet "observe_shared_split_${index}_out"] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "observe_shared_split_$index"]
  set copy_net [odb::dbNet_create $block "observe_shared_split_${index}_out"]
  [$copy findITerm A] connect $input
  [observe_output_term $copy] connect $copy_net
  foreach term $moved {
    $term disconnect
    $term connect $copy_net
  }
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  return 1
}

# Split the unobserved pin nets that have no room for the pair gate
# A pin net that feeds eight pins from a buffer or inverter would exceed
# the fanout limit with the pair on it. A copy of its driver takes half of
# the pins, and both halves are then folded like any other branch.
proc split_full_branches {block limit} {
  set split 0
  foreach {iterm pin_net} [macro_pin_nets $block] {
    if {[branch_loads $pin_net] ne "macro" || [input_loads $pin_net] < $limit} {
      continue
    }
    set driver [observe_driver $pin_net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]
        || [input_loads [[$driver findITerm A] getNet]] >= $limit} {
      continue
    }
    while {[$block findInst "observe_branch_split_$split"] ne "NULL"} {
      incr split
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "observe_branch_split_$split"]
    set half_net [odb::dbNet_create $block "observe_branch_split_${split}_out"]
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [observe_output_term $copy] connect $half_net
    set pins {}
    foreach term [$pin_net getITerms] {
      if {[$term isInputSignal]} {
        lappend pins $term
      }
    }
    set pins [lsort -command compare_pin_x $pins]
    foreach term [lrange $pins [expr {[llength $pins] / 2}] end] {
      $term disconnect
      $term connect $half_net
    }
    lassign [[lindex $pins end] getAvgXY] found x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr split
  }
  return $split
}

# Order pins from west to east
proc compare_pin_x {first second} {
  lassign [$first getAvgXY] found x1 y1
  lassign [$second getAvgXY] found x2 y2
  return [expr {$x1 < $x2 ? -1 : ($x1 > $x2 ? 1 : 0)}]
}

# The output pin of a cell
proc observe_output_term {gate} {
  foreach term [$gate getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "taps: [$gate getName] has no output"
}

# What a pin net feeds: "macro" when macro pins alone, else "other"
proc branch_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
      return other
    }
  }
  return macro
}

# Number of input pins on a net
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A tap below a net, through buffers and inverters, off the given chain:
# the net it watches, the gate and the gate's input. Any gate whose output
# reaches observation flops alone will do, since the fold in front of it
# leaves its input's value unchanged.
proc find_branch_tap {net chain} {
  set nets [list $net]
  for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $master]} {
          continue
        }
        set output [observe_output $inst]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
          if {$output ne "NULL" && [lsearch -exact $chain [$output getName]] < 0} {
            lappend next $output
          }
        } elseif {$output ne "NULL" && [observation_only $output]} {
          return [list $current $inst [[$iterm getMTerm] getName]]
        }
      }
    }
    set nets $next
  }
  return ""
}
