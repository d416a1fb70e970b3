# vmem hand-off views

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set source_dir $::env(HANDOFF_SOURCE)
set out_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set_thread_count $::env(THREADS)

# Liberty and parasitics of each corner
# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
# The platform's extraction rules are nominal. The slow and fast files
# carry the capacitance 12% above and below them, the spread that the
# block's sign-off times with.
set corners {
  slow_1p08V_125C {cells slow_1p08V_125C srams slow_1p08V_125C capacitance 1.12}
  typ_1p20V_25C {cells typ_1p20V_25C srams typ_1p20V_25C capacitance 1.0}
  fast_1p32V_m40C {cells fast_1p32V_m40C srams fast_1p32V_m55C capacitance 0.88}
}

# Read a whole text file
proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Write a whole text file
proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

if {$view eq "layout"} {
  read_db $source_dir/final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]

  # Write the abstract
  # Every routing layer of the block is closed over the whole die, with
  # the pins on top. TopMetal2 stays free for the chip.
  write_abstract_lef -bloat_occupied_layers $out_dir/vmem.lef

  # Open Metal1 to Metal3 over the keep-out
  # The chip wires its process monitor there on these layers, so each of
  # their die-sized obstructions is split into two around the corner.
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set keepout_y0 [expr {$height - $keepout_size}]
  set die_rect [format "RECT  0 0 %g %g ;" $width $height]
  set lef [read_text $out_dir/vmem.lef]
  foreach layer {Metal1 Metal2 Metal3} {
    set closed "    LAYER $layer ;\n     $die_rect\n"
    set split [format "    LAYER %s ;\n     RECT  0 0 %g %g ;\n     RECT  %g %g %g %g ;\n" \
      $layer $width $keepout_y0 $keepout_size $keepout_y0 $width $height]
    if {[string first $closed $lef] < 0} {
      error "handoff: the abstract has no die-sized $layer obstruction to open"
    }
    set lef [string map [list $closed $split] $lef]
  }

  # Mark the outline without the keep-out
  # The overlap layer tells the chip's tools where the block's cells lie,
  # so that the monitor may be placed in the corner.
  set outline [format "    LAYER OVERLAP ;\n     POLYGON  0 0 %g 0 %g %g %g %g %g %g 0 %g ;\n  END\nEND vmem" \
    $width $width $height $keepout_size $height $keepout_size $keepout_y0 $keepout_y0]
  if {[string first "  END\nEND vmem" $lef] < 0} {
    error "handoff: the abstract's obstructions do not end where expected"
  }
  set lef [string map [list "  END\nEND vmem" $outline] $lef]
  write_text $out_dir/vmem.lef $lef
  puts "handoff: abstract written, keep-out open on Metal1 to Metal3"

  # Take the via resistance from the technology LEF
  # The flow's wire estimates set it ten times lower in the database, and
  # the extraction rules hold none.
  set name ""
  set cuts 0
  foreach line [split [read_text $platform/lef/sg13g2_tech.lef] "\n"] {
    if {[regexp {^LAYER\s+(\w+)} $line -> name]} {
      set cut 0
    } elseif {$name ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$name ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $name] setResistance $ohms
      incr cuts
    } elseif {$name ne "" && [regexp "^END\\s+$name\\s*\$" $line]} {
      set name ""
    }
  }
  if {$cuts == 0} {
    error "handoff: no via resistance in the technology LEF"
  }
  puts "handoff: $cuts via layers take the technology LEF's resistance"

  # Extract the parasitics
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/vmem_nominal.spef

  # Scale the capacitance of each corner
  set spef [read_text $out_dir/vmem_nominal.spef]
  set header_end [string first "\n*NAME_MAP" $spef]
  set header [string range $spef 0 $header_end]
  set unit "\n*C_UNIT 1 PF\n"
  if {$header_end < 0 || [string first $unit $header] < 0} {
    error "handoff: the extracted SPEF has no capacitance unit of 1 PF in its header"
  }
  foreach {corner setting} $corners {
    set scaled [string map [list $unit "\n*C_UNIT [dict get $setting capacitance] PF\n"] $header]
    write_text $out_dir/vmem_$corner.spef "$scaled[string range $spef [expr {$header_end + 1}] end]"
    puts "handoff: vmem_$corner.spef written"
  }
  file delete $out_dir/vmem_nominal.spef

  # Write the netlist with supply pins
  # Decap and antenna cells stay in, because the chip's LVS finds their
  # devices in the GDS. Fill cells hold none.
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/vmem_supply.v
  puts "handoff: vmem_supply.v written"
} else {
  set setting [dict get $corners $view]

  # Read the timing views of one corner
  # With several corners loaded, each model would take the slow corner's
  # clock tree delays, which hides hold misses at the chip.
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $setting cells].lib
  foreach cell $macro_cells {
    read_liberty $sram/lib/${cell}_[dict get $setting srams].lib
  }
  read_db $source_dir/final.odb
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  read_spef $out_dir/vmem_$view.spef

  # Write the timing model
  report_clock_min_period
  write_timing_model -library_name vmem_$view -cell_name vmem $out_dir/vmem_$view.lib
  puts "handoff: vmem_$view.lib written"

  # Write each mode's constraints with this corner's clock arrivals
  # Port delays count from the mean arrival at the registers. Registers
  # behind a clock gate that the mode holds off have no arrival and are
  # left out, as are the macros.
  foreach mode {func shift} {
    set template $::env(HANDOFF_SDC_TEMPLATES)/vmem_$mode.sdc
    read_sdc $template
    set_propagated_clock [all_clocks]
    set text [read_text $template]
    set counts {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set late 0.0
      set early 0.0
      set count 0
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
          continue
        }
        set pin_late [get_property $pin arrival_max_rise]
        set pin_early [get_property $pin arrival_min_rise]
        if {![string is double -strict $pin_late] || abs($pin_late) > 1e6} {
          continue
        }
        set late [expr {$late + $pin_late}]
        set early [expr {$early + $pin_early}]
        incr count
      }
      if {$count == 0} {
        error "handoff: $name reaches no register in the $mode mode"
      }
      foreach {side sum} [list late $late early $early] {
        set line [format "set %s_%s %.3f" $name $side [expr {$sum / $count}]]
        if {[regsub -line "^set ${name}_$side 0\\.0\$" $text $line text] != 1} {
          error "handoff: $template has no line set ${name}_$side 0.0"
        }
      }
      lappend counts [format "%s %d registers %.3f/%.3f ns" $name $count [expr {$late / $count}] [expr {$early / $count}]]
    }
    set title [lindex [split $text "\n"] 0]
    set text [string range $text [string length $title] end]
    write_text $out_dir/vmem_${mode}_$view.sdc "$title, $view\n# Written by the hand-off with the arrivals of this corner's routed timing$text"
    puts "handoff: vmem_${mode}_$view.sdc written, [join $counts {, }]"
  }
}
