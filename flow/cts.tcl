# vmem clock trees

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

set dbu [$block getDbUnitsPerMicron]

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
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

proc timing_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock network below a net: nets behind gates and buffers, and the sinks
# A cell whose clock input is on the network and whose output drives clock
# pins is a gate, divider or buffer, and its output net needs a tree too.
proc clock_network {net} {
  set nets [list $net]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal] || ![get_property [timing_pin $iterm] is_clock]} {
        continue
      }
      set inst [$iterm getInst]
      set below ""
      foreach output [$inst getITerms] {
        set output_net [$output getNet]
        if {[$output isOutputSignal] && $output_net ne "NULL" && [clock_loads $output_net]} {
          set below $output_net
        }
      }
      if {$below ne ""} {
        lappend nets $below
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $nets $sinks
}

proc clock_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [timing_pin $iterm] is_clock]} {
      return 1
    }
  }
  return 0
}

# Lay a trunk of repeaters from a clock pin to the centre of its sinks
# The trunk runs north from the pin on the vertical layer, then along the
# horizontal layer to the centre, with a repeater at every equal step of at
# most the trunk spacing. The last repeater drives the tap net, which takes
# every load of the pin's net, and the tree builder starts from there.
proc lay_trunk {block port_name} {
  global dbu clock_trunk_cell clock_trunk_spacing
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  lassign [clock_network $port_net] nets sinks
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {round($sum_x / [llength $sinks])}]
  set centre_y [expr {round($sum_y / [llength $sinks])}]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts [format "cts: %s has %d sinks centred at (%.1f, %.1f), its pin at (%.1f, %.1f)" $port_name [llength $sinks] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]

  # Place the root at the pin and a repeater at each step along the route
  set core [$block getCoreArea]
  set start_y [expr {max($pin_y, [$core yMin])}]
  set start_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
  set rise [expr {abs($centre_y - $start_y)}]
  set run [expr {abs($centre_x - $start_x)}]
  set length [expr {$rise + $run}]
  set steps [expr {max(1, int(ceil($length / ($clock_trunk_spacing * $dbu))))}]
  set master [[ord::get_db] findMaster $clock_trunk_cell]
  set input_net $port_net
  set trunk_nets [list $port_net]
  set repeaters {}
  for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / double($steps)}]
    if {$along <= $rise} {
      set x $start_x
      set y [expr {$start_y + ($centre_y > $start_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$start_x + ($centre_x > $start_x ? 1 : -1) * ($along - $rise)}]
      set y $centre_y
    }
    set name [expr {$step == 0 ? "${port_name}_trunk_root" : "${port_name}_trunk_$step"}]
    set inst [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block [expr {$step == $steps ? "${port_name}_tap" : "${port_name}_trunk_net_$step"}]]
    $output_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output_net
      }
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend repeaters $inst
    lappend trunk_nets $output_net
    set input_net $output_net
  }

  # Hang every load of the pin's net on the tap
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $repeaters [$iterm getInst]] < 0} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  puts [format "cts: %s trunk of %.0f um up and %.0f um across, %d repeaters %.0f um apart" $port_name \
    [expr {$rise / double($dbu)}] [expr {$run / double($dbu)}] $steps [expr {$length / $steps / double($dbu)}]]
  list $repeaters $trunk_nets
}

# Lay the trunks
set trunk_cells {}
set trunk_nets {}
foreach clock [all_clocks] {
  if {[lsearch -exact $clock_trunks [get_name $clock]] < 0} {
    continue
  }
  foreach source [get_property $clock sources] {
    lassign [lay_trunk $block [get_full_name $source]] cells nets
    lappend trunk_cells {*}$cells
    lappend trunk_nets {*}$nets
  }
}

# Legalize the trunk and hold it in place
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "cts: %s at (%.1f, %.1f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Give the trunk wide and spaced wires
set ndr_width {}
set ndr_spacing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer [lindex [split $clock_trunk_layers -] 1]] getRoutingLevel]} {
    lappend ndr_width [$layer getName] [expr {$clock_trunk_scale * [$layer getWidth] / double($dbu)}]
    lappend ndr_spacing [$layer getName] [expr {$clock_trunk_scale * [$layer getSpacing] / double($dbu)}]
  }
}
create_ndr -name clock_trunk -width $ndr_width -spacing $ndr_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the trees from the taps and the other clocks' pins
# The trunk is held so that the builder starts below it. Given the tap and
# the nets behind the gates as roots of their own, it builds each gated
# net as a tree apart, never balanced against the rest (1.7 ns of skew at
# the slow corner), so it builds from the pins and balances the gates.
foreach net $trunk_nets {
  if {[string match *_tap [$net getName]]} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
set cts_args [list -root_buf $cts_root_cell -buf_list $cts_cells \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance]
if {[info exists ::env(CTS_ARGS)]} {
  lappend cts_args {*}$::env(CTS_ARGS)
}
# Let the builder copy clock gates
# The gate cell is kept out of repair by set_dont_use, which also bars the
# builder from copying a gate beside its register clusters. The bar is
# lifted for the build alone.
unset_dont_use sg13g2_slgcp_1
clock_tree_synthesis {*}$cts_args
set_dont_use sg13g2_slgcp_1

# Time the ports against the built tree
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report_dir $flow_dir/reports
file mkdir $report_dir

# Clock every macro port ahead of its DOUT registers
# The tree builder balances clock gates against registers only, and may
# hang a macro's clock gate below the level of its DOUT registers' gate, so
# a macro's lead over its registers is left to chance (bank 0's was 3 ps at
# the fast corner in run 012). Each macro gate, the banks' and each FIFO
# port's, goes at least one repeater above the net that clocks its nearest
# DOUT gate, beside the macro, so that the DOUT registers lie behind at
# least one more cell than the macro.

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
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

# The registers whose data pins one port's outputs reach through repeaters
proc read_registers {macro port} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match "${port}_DOUT*" [[$iterm getMTerm] getName]]} {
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

# A port's functional and BIST clock pins
proc port_clock_pins {macro port} {
  list [$macro findITerm ${port}_CLK] [$macro findITerm ${port}_BIST_CLK]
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

# Mean arrival at the read registers less the macro port's
proc macro_lead {macro port registers corner} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [rise_arrival [lindex [clock_pins $register register] 0] $corner]}]
  }
  expr {$sum / [llength $registers] - [rise_arrival [$macro findITerm ${port}_CLK] $corner]}
}

# Find each macro port's gate, read registers and the gates ahead of them
# The builder may copy a macro's gate and clock the BIST clock pin from the
# copy, so both clock pins of a port go back onto one gate first.
set ports {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  foreach port {A B} {
    if {[$inst findITerm ${port}_CLK] eq "NULL"} {
      continue
    }
    lassign [port_clock_pins $inst $port] clock_pin bist_pin
    if {[$bist_pin getNet] ne [$clock_pin getNet]} {
      set keep [clock_source $clock_pin]
      set other [clock_source $bist_pin]
      set move $bist_pin
      if {[string match clone_* [$keep getName]] && ![string match clone_* [$other getName]]} {
        lassign [list $other $keep $clock_pin] keep other move
      }
      set net [[lindex [port_clock_pins $inst $port] [expr {$move eq $clock_pin ? 1 : 0}]] getNet]
      $move disconnect
      $move connect $net
      set other_net [observe_output $other]
      if {[input_loads $other_net] == 0} {
        puts "cts: [$other getName] clocked one pin of [$inst getName] port $port alone and is taken out"
        odb::dbInst_destroy $other
        odb::dbNet_destroy $other_net
      }
    }
    set registers [read_registers $inst $port]
    set gate [clock_source $clock_pin]
    set register_gates [lsort -unique [lmap register $registers {clock_source [lindex [clock_pins $register register] 0]}]]
    if {[llength $registers] == 0 || $gate eq "" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [llength $register_gates] == 0} {
      error "cts: [$inst getName] port $port has [llength $registers] read registers and no gate of its own ahead of its clock or of them"
    }
    lappend ports [list $inst $port $registers $gate $register_gates]
  }
}
puts "cts: [llength $ports] macro ports with their read registers"

# Measure the leads as built
set leads [dict create]
foreach entry $ports {
  lassign $entry macro port registers
  foreach corner {slow fast} {
    dict set leads "[$macro getName] $port" $corner [macro_lead $macro $port $registers $corner]
  }
}

# Hang a gate's clock input on a net, and take out buffers left idle
proc hang_gate {gate net} {
  set gate_pin [lindex [clock_pins $gate any] 0]
  set old_net [$gate_pin getNet]
  if {$net eq $old_net} {
    return
  }
  $gate_pin disconnect
  $gate_pin connect $net
  while {[input_loads $old_net] == 0} {
    set driver [observe_driver $old_net]
    if {$driver eq "" || ![repeater $driver] || [$driver getPlacementStatus] eq "FIRM"} {
      break
    }
    set next_net [[repeater_input $driver] getNet]
    puts "cts: [$driver getName] drives nothing now and is taken out"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}

# The lowest net above a start net, of the same clock phase, that has room
# for one more load
proc open_net_above {net} {
  global cts_cluster_size
  set inverted 0
  while {[set driver [observe_driver $net]] ne "" && [repeater $driver] && [$driver getPlacementStatus] ne "FIRM"} {
    if {[string match *_inv_* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[repeater_input $driver] getNet]
    if {!$inverted && [input_loads $net] < $cts_cluster_size} {
      return $net
    }
  }
  return ""
}

# Hang each macro gate above the clock net of its nearest DOUT gate
# A macro gate on the net of a DOUT gate copy would meet its registers'
# clock at the same depth, so it goes at least one repeater higher, and
# one more wherever its clock lead stays under the aim at either corner.
set moved 0
foreach entry $ports {
  lassign $entry macro port registers gate register_gates
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach register_gate $register_gates {
    lassign [$register_gate getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register_gate
      set best_distance $distance
    }
  }
  set net [open_net_above [[lindex [clock_pins $best any] 0] getNet]]
  if {$net eq ""} {
    puts "cts: no net above the DOUT gate [$best getName] of [$macro getName] port $port has room, its gate stays"
    continue
  }
  hang_gate $gate $net
  incr moved
  lassign [[observe_driver $net] getLocation] driver_x driver_y
  puts [format "cts: %s hung on %s (%d loads), %.1f um from its driver" [$gate getName] \
    [$net getName] [input_loads $net] [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / double($dbu)}]]
}
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set raised 0
  foreach entry $ports {
    lassign $entry macro port registers gate
    if {[macro_lead $macro $port $registers slow] >= $macro_lead_aim(slow)
        && [macro_lead $macro $port $registers fast] >= $macro_lead_aim(fast)} {
      continue
    }
    set net [open_net_above [[lindex [clock_pins $gate any] 0] getNet]]
    if {$net eq ""} {
      continue
    }
    hang_gate $gate $net
    puts "cts: [$gate getName] raised to [$net getName] for its lead"
    incr raised
  }
  if {$raised == 0} {
    break
  }
  estimate_parasitics -placement
}

# Report the leads before and after the move
set file [open $report_dir/cts_macro_lead.txt w]
puts $file [format "%-46s %-4s %-6s %10s %10s" macro port corner before_ns after_ns]
foreach entry $ports {
  lassign $entry macro port registers
  foreach corner {slow fast} {
    set line [format "%-46s %-4s %-6s %10.3f %10.3f" [$macro getName] $port $corner \
      [dict get $leads "[$macro getName] $port" $corner] [macro_lead $macro $port $registers $corner]]
    puts $file $line
    puts "cts: lead $line"
  }
}
close $file
puts "cts: $moved macro gates hung above their DOUT gates"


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
