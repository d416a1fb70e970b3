# vmem clock trees

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Build the trees
set cts_args [list -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance]
if {[info exists ::env(CTS_ARGS)]} {
  lappend cts_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args

# Time the ports against the built tree
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report_dir $flow_dir/reports
file mkdir $report_dir

# Clock every bank macro ahead of its DOUT registers
# The tree builder balances clock gates against registers only, and hangs
# each bank macro's clock gate two or three buffers below the level of its
# bank's DOUT gate, so a macro's lead over its registers is left to chance
# (bank 0's was 3 ps at the fast corner in run 012). Each macro gate is
# moved up to hang one buffer below that level, and the DOUT gate's own
# tree gives the macro its lead.

# Whether a cell repeats its one input, as buffers and inverters do
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc timing_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A cell's clock inputs, of registers and macros only or of any cell
proc clock_pins {inst kind} {
  set property [expr {$kind eq "register" ? "is_register_clock" : "is_clock"}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [timing_pin $iterm] $property]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The first cell ahead of a clock pin that is not a repeater
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {[set driver [observe_driver $net]] ne "" && [repeater $driver]} {
    set net [[repeater_input $driver] getNet]
  }
  return $driver
}

# The repeaters ahead of a clock pin
proc clock_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {[set driver [observe_driver $net]] ne "" && [repeater $driver]} {
    incr depth
    set net [[repeater_input $driver] getNet]
  }
  return $depth
}

# The registers whose data pins a macro's outputs reach through repeaters
proc read_registers {macro} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set registers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || $inst eq $macro} {
        continue
      }
      if {[repeater $inst]} {
        lappend nets [observe_output $inst]
      } elseif {[llength [clock_pins $inst register]] > 0} {
        lappend registers $inst
      }
    }
  }
  lsort -unique $registers
}

# Rising clock arrival at a pin, midway between early and late
proc rise_arrival {iterm corner} {
  set pin [timing_pin $iterm]
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Mean arrival at the read registers less the macro's
proc macro_lead {macro registers corner} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [rise_arrival [lindex [clock_pins $register register] 0] $corner]}]
  }
  set macro_pin [lindex [clock_pins $macro register] 0]
  expr {$sum / [llength $registers] - [rise_arrival $macro_pin $corner]}
}

# Find each bank macro's gate, read registers and their gate
# The single-port macros are the banks.
set banks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [read_registers $inst]
  set gates [lsort -unique [lmap pin [clock_pins $inst register] {clock_source $pin}]]
  set register_gates [lsort -unique [lmap register $registers {clock_source [lindex [clock_pins $register register] 0]}]]
  if {[llength $registers] == 0 || [llength $gates] != 1 || [llength $register_gates] != 1} {
    error "cts: [$inst getName] has [llength $registers] read registers, [llength $gates] clock gates and [llength $register_gates] gates ahead of the registers, where one of each gate is needed"
  }
  lappend banks [list $inst $registers [lindex $gates 0] [lindex $register_gates 0]]
}
puts "cts: [llength $banks] bank macros with their read registers"

# Measure the leads as built
set leads [dict create]
foreach bank $banks {
  lassign $bank macro registers
  foreach corner {slow fast} {
    dict set leads [$macro getName] $corner [macro_lead $macro $registers $corner]
  }
}

# Count the buffers from each DOUT gate's level down to its macro gate
set spans {}
foreach bank $banks {
  lassign $bank macro registers gate register_gate
  lappend spans [expr {[clock_depth [lindex [clock_pins $gate any] 0]] - [clock_depth [lindex [clock_pins $register_gate any] 0]]}]
}
puts "cts: bank macro gates lie [join [lsort -integer -unique $spans] {, }] buffers below their DOUT gates"

# Move the deeper macro gates up
set gate_span 1
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach bank $banks span $spans {
  lassign $bank macro registers gate register_gate
  if {$span <= $gate_span} {
    continue
  }
  set gate_pin [lindex [clock_pins $gate any] 0]
  set old_net [$gate_pin getNet]
  set net $old_net
  for {set level $gate_span} {$level < $span} {incr level} {
    set net [[repeater_input [observe_driver $net]] getNet]
  }
  set loads [input_loads $net]

  # Take the nearest sibling net under the same buffer when this one is full
  if {$loads >= $cts_cluster_size} {
    lassign [$gate getLocation] gate_x gate_y
    set parent [[repeater_input [observe_driver $net]] getNet]
    set best ""
    foreach iterm [$parent getITerms] {
      set sibling_driver [$iterm getInst]
      if {![$iterm isInputSignal] || ![repeater $sibling_driver]} {
        continue
      }
      set sibling [observe_output $sibling_driver]
      if {[input_loads $sibling] >= $cts_cluster_size} {
        continue
      }
      lassign [$sibling_driver getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $sibling
        set best_distance $distance
      }
    }

    # Add a sibling buffer when every net at that level is full
    if {$best eq "" && [input_loads $parent] < $cts_cluster_size} {
      set full_driver [observe_driver $net]
      set sibling_driver [odb::dbInst_create $block [$full_driver getMaster] "[$full_driver getName]_bank"]
      set best [odb::dbNet_create $block "[$net getName]_bank"]
      [repeater_input $sibling_driver] connect $parent
      [$sibling_driver getFirstOutput] connect $best
      lassign [$full_driver getLocation] x y
      $sibling_driver setLocation $x $y
      $sibling_driver setPlacementStatus PLACED
      puts "cts: [$sibling_driver getName] added beside [$full_driver getName]"
    }
    if {$best eq ""} {
      error "cts: [$net getName], its siblings and their driver's net have $cts_cluster_size loads each, so the gate of [$macro getName] cannot join them"
    }
    puts "cts: [$net getName] is full, [$best getName] under the same buffer takes the gate of [$macro getName]"
    set net $best
    set loads [input_loads $net]
  }
  $gate_pin disconnect
  $gate_pin connect $net
  incr moved
  lassign [$gate getLocation] gate_x gate_y
  lassign [[observe_driver $net] getLocation] driver_x driver_y
  puts [format "cts: %s moved from %s to %s (%d loads), %.1f um from its driver" [$gate getName] \
    [$old_net getName] [$net getName] [expr {$loads + 1}] \
    [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / double($dbu)}]]

  # Take out buffers left with nothing to drive
  while {[input_loads $old_net] == 0} {
    set driver [observe_driver $old_net]
    if {$driver eq "" || ![repeater $driver]} {
      break
    }
    set next_net [[repeater_input $driver] getNet]
    puts "cts: [$driver getName] drives nothing now and is taken out"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}
estimate_parasitics -placement

# Report the leads before and after the move
set file [open $report_dir/cts_macro_lead.txt w]
puts $file [format "%-40s %-6s %10s %10s" macro corner before_ns after_ns]
foreach bank $banks {
  lassign $bank macro registers
  foreach corner {slow fast} {
    set line [format "%-40s %-6s %10.3f %10.3f" [$macro getName] $corner \
      [dict get $leads [$macro getName] $corner] [macro_lead $macro $registers $corner]]
    puts $file $line
    puts "cts: lead $line"
  }
}
close $file
puts "cts: $moved bank macro gates moved up"

# Report the tree before repair
report_clock_skew -digits 3 > $report_dir/cts_skew.txt
report_clock_skew -hold -digits 3 >> $report_dir/cts_skew.txt

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report timing at both corners
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 3 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3 >> $report_dir/cts_paths.txt
report_tns > $report_dir/cts_slack.txt
report_worst_slack -max -digits 3 >> $report_dir/cts_slack.txt
report_worst_slack -min -digits 3 >> $report_dir/cts_slack.txt
report_design_area >> $report_dir/cts_slack.txt
puts [exec cat $report_dir/cts_slack.txt]

write_db $flow_dir/5_cts.odb
puts "cts: done"
