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

# The timing groups of the model's pins of one direction
# Returns the pin's name, the group's offset in the text and the group.
proc timing_groups {lib direction} {
  set groups {}
  set pattern [format {\n    pin\("([^"]+)"\) \{\n      direction : %s;} $direction]
  foreach {pin_span name_span} [regexp -all -indices -inline $pattern $lib] {
    set name [string range $lib {*}$name_span]
    set pin_end [string first "\n    \}\n" $lib [lindex $pin_span 1]]
    set position [lindex $pin_span 1]
    while {[set start [string first "\n      timing() \{" $lib $position]] >= 0 && $start < $pin_end} {
      set end [string first "\n      \}\n" $lib $start]
      lappend groups $name $start [string range $lib $start $end]
      set position $end
    }
  }
  return $groups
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

  # Read the model's table templates
  # The writer keeps only some clock slews and loads of each output's delay
  # table, and lifts the whole late table by the largest shortfall at the
  # points it left out. On run 019 that lift was 5.9 ps at scan_out[2] in
  # the slow model, at every load, so the outputs' delay tables are timed
  # again below at every point of the full index.
  set lib [read_text $out_dir/vmem_$view.lib]
  set templates {}
  foreach {- name body} [regexp -all -inline {\n  lu_table_template\((\w+)\) \{([^\}]*)\}} $lib] {
    foreach axis {1 2} {
      set variable ""
      set index ""
      regexp "variable_$axis : (\\w+);" $body -> variable
      regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $body -> index
      dict set templates $name $axis [split $index ,]
      if {$variable eq "total_output_net_capacitance"} {
        dict set templates $name loads [split $index ,]
      }
    }
  }

  # Take each clock's slews from its clock tree arc
  set slew_axes {}
  set clock_sources {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set start [string first "\n    pin(\"$name\") \{" $lib]
    set end [string first "\n    \}\n" $lib [expr {$start + 1}]]
    if {$start < 0 || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)} \
        [string range $lib $start $end] -> template]} {
      error "handoff: the model has no clock tree arc at $name"
    }
    dict set slew_axes $name [dict get $templates $template 1]
    dict set clock_sources $name [get_property $clock sources]
  }
  set rows [llength [lindex [dict values $slew_axes] 0]]
  foreach axis [dict values $slew_axes] {
    if {[llength $axis] != $rows} {
      error "handoff: the clocks' slew indexes differ in length"
    }
  }

  # Find the delay tables of every output
  set outputs {}
  set load_sets {}
  set tables {}
  foreach {name start group} [timing_groups $lib output] {
    if {![regexp {related_pin : "(\w+)";} $group -> clock] || ![regexp {timing_type : rising_edge;} $group]} {
      error "handoff: $name has a timing arc other than a clock's rising edge"
    }
    if {![dict exists $slew_axes $clock]} {
      error "handoff: $name is timed to $clock, which has no clock tree arc"
    }
    if {[dict exists $outputs $name clock] && [dict get $outputs $name clock] ne $clock} {
      error "handoff: $name is timed to more than one clock"
    }
    set early [expr {[string first "sdf_cond" $group] >= 0}]
    foreach {- template} [regexp -all -inline {\n        \w+\((\w+)\) \{} $group] {
      if {[dict exists $templates $template loads]} {
        dict lappend load_sets $name {*}[dict get $templates $template loads]
      }
    }
    foreach {table_span kind template} [regexp -all -indices -inline \
        {\n        (cell_rise|cell_fall)\((\w+)\) \{\n values\([^;]*\);\n        \}} $group] {
      set kind [string range $group {*}$kind]
      set template [string range $group {*}$template]
      set loads [dict get $templates $template 2]
      if {$loads eq "" || ![dict exists $templates $template loads] || [dict get $templates $template loads] ne $loads} {
        error "handoff: the $kind table of $name is not by clock slew and load"
      }
      dict set outputs $name clock $clock
      dict set outputs $name capacitance [lindex $loads 0]
      lappend tables [list [expr {$start + [lindex $table_span 0]}] [expr {$start + [lindex $table_span 1]}] \
        $name $kind $early $template [string range $group {*}$table_span]]
    }
  }
  if {[dict size $outputs] == 0 || [llength $tables] != 4 * [dict size $outputs]} {
    error "handoff: [llength $tables] delay tables for [dict size $outputs] outputs, not four each"
  }

  # Give each output the full load index of its driving cell
  # The writer starts each output's loads at the output's own capacitance
  # and goes on with its driving cell's index, which a table of another
  # output with the same cell may hold in full. The longest index seen
  # that holds every load of the output's own tables stands for it.
  set indexes {}
  dict for {template axes} $templates {
    if {[dict exists $axes loads]} {
      lappend indexes [lrange [dict get $axes loads] 1 end]
    }
  }
  set indexes [lsort -unique $indexes]
  set columns 0
  dict for {name output} $outputs {
    set capacitance [dict get $output capacitance]
    set own [lsort -real -unique [dict get $load_sets $name]]
    set axis {}
    foreach index $indexes {
      set covered 1
      foreach load $own {
        if {$load != $capacitance && [lsearch -real $index $load] < 0} {
          set covered 0
        }
      }
      if {$covered && [llength $index] > [llength $axis]} {
        set axis $index
      }
    }
    if {$axis eq ""} {
      error "handoff: no load index of the model holds every load of $name"
    }
    set loads [list $capacitance]
    foreach load $axis {
      if {$load > $capacitance} {
        lappend loads $load
      }
    }
    dict set outputs $name loads $loads
    set columns [expr {max($columns, [llength $loads])}]
  }

  # Time every output at each clock slew and load
  # An output's load less its own capacitance stands at the port, as the
  # capacitance holds the port net.
  array unset arrival
  for {set row 0} {$row < $rows} {incr row} {
    dict for {clock axis} $slew_axes {
      set_input_transition [lindex $axis $row] [dict get $clock_sources $clock]
    }
    for {set column 0} {$column < $columns} {incr column} {
      dict for {name output} $outputs {
        set axis [dict get $output loads]
        set total [lindex $axis [expr {min($column, [llength $axis] - 1)}]]
        set_load [expr {$total - [dict get $output capacitance]}] [get_ports $name]
      }
      dict for {name output} $outputs {
        set port [get_ports $name]
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
          set value [get_property $port $property]
          if {![string is double -strict $value] || abs($value) > 1e6} {
            error "handoff: $name has no $property at clock slew $row and load $column"
          }
          set arrival($name,$property,$row,$column) $value
        }
      }
    }
  }
  set_input_transition 0 [dict values $clock_sources]
  set_load 0 [all_outputs]

  # Compare with the writer's tables at the points it kept
  # Each of its tables stands a constant amount off this session's times
  # there, the lift of a late table or the drop of an early one. Where the
  # amount varies by more than 1 ps, the outputs were timed otherwise than
  # the writer did, at another slew, load or clock.
  set spread 0.0
  set lift 0.0
  set drop 0.0
  foreach table $tables {
    lassign $table start end name kind early template text
    set axis [dict get $outputs $name loads]
    set slews [dict get $slew_axes [dict get $outputs $name clock]]
    set property [expr {$early ? "arrival_min" : "arrival_max"}]_[string map {cell_ ""} $kind]
    set values [lmap line [regexp -all -inline {"[^"]*"} $text] {split [string trim $line \"] ,}]
    set differences {}
    foreach slew [dict get $templates $template 1] line $values {
      set row [lsearch -real $slews $slew]
      foreach load [dict get $templates $template 2] value $line {
        set column [lsearch -real $axis $load]
        if {$row < 0 || $column < 0} {
          error "handoff: the writer's point $slew ns, $load pF of $name is not on the full index"
        }
        lappend differences [expr {$value - $arrival($name,$property,$row,$column)}]
      }
    }
    set differences [lsort -real $differences]
    set spread [expr {max($spread, [lindex $differences end] - [lindex $differences 0])}]
    if {$early} {
      set drop [expr {max($drop, -[lindex $differences end])}]
    } else {
      set lift [expr {max($lift, [lindex $differences 0])}]
    }
  }
  if {$spread > 0.001} {
    error [format "handoff: the writer's tables vary by up to %.2f ps against the outputs' times" [expr {$spread * 1000}]]
  }

  # Write the full tables in place of the writer's
  set added {}
  set pieces {}
  set position 0
  foreach table [lsort -integer -index 0 $tables] {
    lassign $table start end name kind early
    set axis [dict get $outputs $name loads]
    set clock [dict get $outputs $name clock]
    set key "$clock [join $axis ,]"
    if {![dict exists $added $key]} {
      dict set added $key output_delay_[expr {[dict size $added] + 1}]
    }
    set property [expr {$early ? "arrival_min" : "arrival_max"}]_[string map {cell_ ""} $kind]
    set lines {}
    for {set row 0} {$row < $rows} {incr row} {
      set line {}
      for {set column 0} {$column < [llength $axis]} {incr column} {
        lappend line [format %.5f $arrival($name,$property,$row,$column)]
      }
      lappend lines "\"[join $line ,]\""
    }
    lappend pieces [string range $lib $position [expr {$start - 1}]]
    lappend pieces "\n        $kind\([dict get $added $key]) \{\n values([join $lines ",\\\n "]);\n        \}"
    set position [expr {$end + 1}]
  }
  lappend pieces [string range $lib $position end]
  set lib [join $pieces ""]

  # Add the new templates after the writer's
  set definitions ""
  dict for {key template} $added {
    lassign $key clock loads
    append definitions "\n  lu_table_template($template) \{\n    variable_1 : input_net_transition;\n" \
      "    variable_2 : total_output_net_capacitance;\n" \
      "    index_1(\"[join [dict get $slew_axes $clock] ,]\");\n    index_2(\"$loads\");\n  \}"
  }
  set last [string last "\n  lu_table_template(" $lib]
  set after [string first "\n  \}\n" $lib $last]
  if {$last < 0 || $after < 0 || [string first "lu_table_template(output_delay_" $lib] >= 0} {
    error "handoff: the model's templates do not end where expected"
  }
  set lib "[string range $lib 0 [expr {$after + 3}]]$definitions[string range $lib [expr {$after + 4}] end]"
  write_text $out_dir/vmem_$view.lib $lib
  puts [format "handoff: vmem_$view.lib written, %d outputs timed again at %d clock slews and up to %d loads, late tables lowered by up to %.2f ps and early ones raised by up to %.2f ps, the writer's points within %.2f ps of a constant shift" \
    [dict size $outputs] $rows $columns [expr {$lift * 1000}] [expr {$drop * 1000}] [expr {$spread * 1000}]]

  # Time every input's setup and hold again at each point of its tables
  # The writer's setup tables of some inputs stood a constant 4.3 ps above
  # this session's times (vec_req_stride[3] at the slow corner, run 025),
  # which put the model 5.5 ps off the block at a weak driver, while its
  # hold tables agreed. Each input's tables are filled again at the
  # writer's own points from the port's slack with its delay at zero.
  set lib [read_text $out_dir/vmem_$view.lib]
  set constraints {}
  foreach {name start group} [timing_groups $lib input] {
    if {![regexp {timing_type : (setup|hold)_rising;} $group -> check]} {
      continue
    }
    # The resets keep the writer's tables, which follow their max delays,
    # and so do scan_en and scan_mode, which reach registers of every
    # clock, so that a port's slack mixes its arcs
    if {[string match *_rst_n $name] || $name in {scan_en scan_mode}} {
      continue
    }
    if {![regexp {related_pin : "(\w+)";} $group -> clock] || ![dict exists $clock_sources $clock]} {
      error "handoff: the $check arc of $name has no clock of the design"
    }
    foreach {table_span kind template} [regexp -all -indices -inline \
        {\n        (rise_constraint|fall_constraint)\((\w+)\) \{\n values\([^;]*\);\n        \}} $group] {
      set kind [string range $group {*}$kind]
      set template [string range $group {*}$template]
      if {[dict get $templates $template 1] ne [dict get $slew_axes $clock] || [llength [dict get $templates $template 2]] == 0} {
        error "handoff: the $check table of $name is not by the clock's slews and its own"
      }
      lappend constraints [list [expr {$start + [lindex $table_span 0]}] [expr {$start + [lindex $table_span 1]}] \
        $name $clock $check $kind $template [string range $group {*}$table_span]]
    }
  }
  if {[llength $constraints] == 0} {
    error "handoff: the model has no setup or hold table on an input"
  }

  # Time each clock's inputs at every clock slew and input slew
  array unset required
  foreach clock [lsort -unique [lmap constraint $constraints {lindex $constraint 3}]] {
    set pins {}
    foreach constraint $constraints {
      lassign $constraint - - name pin_clock - - template
      if {$pin_clock ne $clock} {
        continue
      }
      if {[dict exists $pins $name] && [dict get $templates [dict get $pins $name] 2] ne [dict get $templates $template 2]} {
        error "handoff: the setup and hold tables of $name on $clock have different input slews"
      }
      dict set pins $name $template
    }
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock [get_clocks $clock] [get_ports [dict keys $pins]]
    set slews [dict get $slew_axes $clock]
    set columns [llength [dict get $templates [lindex [dict values $pins] 0] 2]]
    for {set row 0} {$row < [llength $slews]} {incr row} {
      set_input_transition [lindex $slews $row] [dict get $clock_sources $clock]
      for {set column 0} {$column < $columns} {incr column} {
        dict for {name template} $pins {
          set index [dict get $templates $template 2]
          if {[llength $index] != $columns} {
            error "handoff: the input slew indexes of $clock's inputs differ in length"
          }
          set_input_transition [lindex $index $column] [get_ports $name]
        }
        dict for {name template} $pins {
          set port [get_ports $name]
          foreach {check kind property} {setup rise slack_max_rise setup fall slack_max_fall hold rise slack_min_rise hold fall slack_min_fall} {
            set slack [get_property $port $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
              continue
            }
            set required($name,$clock,$check,$kind,$row,$column) \
              [expr {$check eq "setup" ? $period - $slack : -$slack}]
          }
        }
      }
    }
    set_input_transition 0 [dict values $clock_sources]
    set_input_transition 0 [get_ports [dict keys $pins]]
  }

  # Write the tables, and note how far they moved from the writer's
  set pieces {}
  set position 0
  set moved 0.0
  set moved_at ""
  foreach constraint [lsort -integer -index 0 $constraints] {
    lassign $constraint start end name clock check kind template text
    set edge [string map {_constraint ""} $kind]
    set old [lmap line [regexp -all -inline {"[^"]*"} $text] {split [string trim $line \"] ,}]
    set lines {}
    for {set row 0} {$row < [llength $old]} {incr row} {
      set line {}
      for {set column 0} {$column < [llength [lindex $old $row]]} {incr column} {
        set key "$name,$clock,$check,$edge,$row,$column"
        if {![info exists required($key)]} {
          error "handoff: $name has no $check slack on $clock for a $edge edge at point $row, $column"
        }
        set value $required($key)
        set difference [expr {abs($value - [lindex $old $row $column])}]
        if {$difference > $moved} {
          set moved $difference
          set moved_at "$name $check $edge"
        }
        lappend line [format %.5f $value]
      }
      lappend lines "\"[join $line ,]\""
    }
    lappend pieces [string range $lib $position [expr {$start - 1}]]
    lappend pieces "\n        $kind\($template) \{\n values([join $lines ",\\\n "]);\n        \}"
    set position [expr {$end + 1}]
  }
  lappend pieces [string range $lib $position end]
  if {$moved > 0.02} {
    error [format "handoff: the inputs' times differ from the writer's by up to %.2f ps (%s), more than a rounding or a clock credit" [expr {$moved * 1000}] $moved_at]
  }
  write_text $out_dir/vmem_$view.lib [join $pieces ""]
  puts [format "handoff: vmem_$view.lib written again, %d input setup and hold tables timed at every point, at most %.2f ps from the writer's (%s)" \
    [llength $constraints] [expr {$moved * 1000}] $moved_at]

  # Write each mode's constraints with this corner's clock arrivals
  # The block's own constraints refer each clock's ports to one register,
  # the one whose arrival lies nearest the mean at the registers, chosen
  # by the sign-off's arrival procedure. Each view takes that register's
  # late and early arrival in this mode, so that its ports are timed as in
  # the block. The mean over the registers other than the macros is logged
  # beside it.
  if {[info commands at_mean_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set ::clock_tree_built 1
  foreach mode {func shift} {
    set template $::env(HANDOFF_SDC_TEMPLATES)/vmem_$mode.sdc
    read_sdc $template
    set_propagated_clock [all_clocks]
    set text [read_text $template]
    set counts {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set mean_late 0.0
      set mean_early 0.0
      set count 0
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          continue
        }
        set pin_late [get_property $pin arrival_max_rise]
        set pin_early [get_property $pin arrival_min_rise]
        if {![string is double -strict $pin_late] || abs($pin_late) > 1e6} {
          continue
        }
        set mean_late [expr {$mean_late + $pin_late}]
        set mean_early [expr {$mean_early + $pin_early}]
        incr count
      }
      if {$count == 0} {
        error "handoff: $name reaches no register in the $mode mode"
      }
      set words [at_mean_arrival $name]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        error "handoff: the arrival procedure names no reference register for $name in the $mode mode ($words)"
      }
      set reference [lindex $words [expr {$at + 1}]]
      set late [get_property $reference arrival_max_rise]
      set early [get_property $reference arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        error "handoff: the reference register [get_full_name $reference] of $name has no clock arrival in the $mode mode"
      }
      foreach {side value} [list late $late early $early] {
        set line [format "set %s_%s %.3f" $name $side $value]
        if {[regsub -line "^set ${name}_$side 0\\.0\$" $text $line text] != 1} {
          error "handoff: $template has no line set ${name}_$side 0.0"
        }
      }
      lappend counts [format "%s at %s %.3f/%.3f ns (mean of %d registers %.3f/%.3f ns)" $name [get_full_name $reference] \
        $late $early $count [expr {$mean_late / $count}] [expr {$mean_early / $count}]]
    }
    set title [lindex [split $text "\n"] 0]
    set text [string range $text [string length $title] end]
    write_text $out_dir/vmem_${mode}_$view.sdc "$title, $view\n# Written by the hand-off with the arrivals of this corner's routed timing$text"
    puts "handoff: vmem_${mode}_$view.sdc written, [join $counts {, }]"
  }
}
