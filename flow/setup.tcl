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

# Move observation taps onto the macro pin nets
# Repair puts buffers, inverter pairs and hold delay cells between the net
# that an observation XOR watches and the macro pin, and the nets after
# them are then not observed by scan capture. Where every input of an XOR
# can be moved onto a pin net of one macro, through an even number of
# inverters so that the logic is unchanged, the inputs are moved and the
# XOR is placed at the middle of those pins. The XORs are placed far from
# the pins by synthesis order, so moving an input alone would hang a long
# branch on the pin net.
proc move_observation_taps {block} {
  set moves [dict create]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_(DIN|BM|ADDR)\[} [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y

      # Walk back through buffers and inverters
      set net $pin_net
      set inverted 0
      while 1 {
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
        if {$inverted} {
          continue
        }
        foreach load [$net getITerms] {
          set xor [$load getInst]
          if {[$load isInputSignal] && [regexp {^sg13g2_x[n]?or2_} [[$xor getMaster] getName]]} {
            dict lappend moves [$xor getName] [list $load $pin_net [$inst getName] $x $y]
          }
        }
      }
    }
  }

  # Move the XORs whose inputs all go onto pins of one macro
  set moved 0
  dict for {name list} $moves {
    set xor [$block findInst $name]
    set macros [lsort -unique [lmap move $list {lindex $move 2}]]
    set loads [lsort -unique [lmap move $list {[[lindex $move 0] getMTerm] getName}]]
    set inputs 0
    foreach term [$xor getITerms] {
      if {[$term isInputSignal]} {
        incr inputs
      }
    }
    if {[llength $list] != $inputs || [llength $loads] != $inputs || [llength $macros] != 1} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach move $list {
      lassign $move load pin_net macro x y
      $load disconnect
      $load connect $pin_net
      incr sum_x $x
      incr sum_y $y
    }
    $xor setLocation [expr {$sum_x / $inputs}] [expr {$sum_y / $inputs}]
    incr moved
  }
  puts "taps: $moved observation XORs moved onto macro pin nets, [dict size $moves] found"
  return $moved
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
