# vmem electrical repair on the routed design

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_route

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set report_dir $flow_dir/reports
file mkdir $report_dir
# A run that ends in fewer rounds leaves no reports of an earlier run's
# later rounds behind
file delete {*}[glob -nocomplain $report_dir/eco_round_*.txt $report_dir/eco_pins_*.txt $report_dir/eco_macro_slews_*.txt $flow_dir/7_eco_*.spef]

# Extract the routed wires at both corners
# The platform's RC script sets 2 ohm per cut, a tenth of the technology
# LEF's value that sign-off extracts with, and the long nets into the
# macros then look up to three times too sharp. The rules are nominal, and
# sign-off scales their capacitance by corner_cap_scale.
proc extract_routed {spef_file} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $spef_file
  set file [open $spef_file]
  set spef [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT (\S+) (\S+)$} $spef line unit unit_name]} {
    error "eco: no capacitance unit in $spef_file"
  }
  dict for {corner scale} $::corner_cap_scale {
    set corner_file [file rootname $spef_file]_$corner.spef
    set file [open $corner_file w]
    puts -nonewline $file [regsub -line {^\*C_UNIT .*$} $spef "*C_UNIT [expr {$unit * $scale}] $unit_name"]
    close $file
    read_spef -corner $corner $corner_file
  }
}

# Macro inputs whose slew is over the repair's aim
# Repair keeps eco_slew_margin of each slew limit in hand, but a macro
# input at the far end of a long net can end between the aim and the
# limit after routing, and sign-off's extraction reads such an edge
# slower than the flow's: a bank's BIST address pin read 0.370 ns here and
# 0.381 ns at sign-off against the fast corner's limit of 0.38 ns. Those
# pins count as misses and get a buffer of their own.
proc macro_pins_over_aim {file} {
  global eco_slew_margin
  report_check_types -max_slew -max_count 500 -digits 4 > $file
  set found {}
  set rows 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line match name limit slew slack]} {
      continue
    }
    incr rows
    if {$slew <= $limit * (1.0 - $eco_slew_margin / 100.0) || [lsearch -exact $found $name] >= 0} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_property $pin direction] eq "input"
        && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend found $name
    }
  }
  close $channel
  if {$rows == 0} {
    error "eco: no slew row read from $file"
  }
  return $found
}

# Count slew, capacitance and fanout misses and the worst slacks
# Returns 1 when nothing is over a limit and both slacks are met.
proc report_electrical {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns >> $file
  set near [macro_pins_over_aim [file rootname $file]_macro_slews.txt]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]
    + [llength $near]}]
  set counts [format "slew %d, capacitance %d, fanout %d, macro inputs over the repair's aim %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] [llength $near]]
  puts "eco: $counts in [file tail $file]"
  puts [exec tail -3 $file]
  expr {$misses == 0 && [worst_slack -max] >= 0 && [worst_slack -min] >= 0}
}

# Connections of a net, to find those that an edit changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Repair buffers that only drive another buffer beside them
# Repair puts a net's new buffers along its wire, and where the wire
# crosses a macro the legalizer moves them off it, next to the buffers
# that stand at its ends. Each repair then finds the wire as long as
# before and adds another pair: in run 029 the core reset crossed banks 4
# and 5 through rows of 12 and 15 buffers at the macros' edges, and its
# recovery path was the block's worst. A repair buffer whose only load is
# another buffer within series_buffer_gap carries no wire and adds only
# delay, so each such buffer goes, and the last buffer of a row drives the
# net on.
proc series_buffers {block} {
  global series_buffer_gap
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^(rebuffer|fanout|load_slew|max_cap)\d+$} [$inst getName]]
        || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0 || [$output getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set next [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$next getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$next getLocation] next_x next_y
    if {abs($x - $next_x) + abs($y - $next_y) <= $series_buffer_gap * $dbu} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc remove_series_buffers {block} {
  set names [series_buffers $block]
  if {[llength $names] == 0} {
    puts "eco: no repair buffer drives only a buffer beside it"
    return 0
  }
  # remove_buffers takes out every buffer of the design when it gets no
  # instance, so each name must match one
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "eco: [llength $names] series buffers found, but only [llength $cells] of them named in the timer"
  }
  remove_buffers {*}$cells
  set left 0
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  puts "eco: [expr {[llength $names] - $left}] of [llength $names] repair buffers that drove only a buffer beside them taken out"
  return [expr {[llength $names] - $left}]
}

# Nets named in the router's marker report
proc marker_nets {file} {
  set names [dict create]
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line match sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set names $name 1
      }
    }
  }
  close $channel
  return [dict keys $names]
}

# Repair, legalize and route the changed nets again, then extract
proc eco_round {round} {
  global block flow_dir report_dir decap_cells fill_cells route_iterations eco_reroute_passes
  global eco_slew_margin eco_cap_margin eco_setup_margin eco_hold_margin hold_args pin_buffer_cell port_wire_limit

  # Record cells and net connections before the edits
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Take out decap and fill cells
  # Decap places are kept, so that every decap that no new or moved cell
  # covers goes back where the router saw it.
  set spacers [concat $decap_cells $fill_cells]
  set decap_places {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $spacers $master] < 0} {
      continue
    }
    if {[lsearch -exact $decap_cells $master] >= 0} {
      lappend decap_places [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
    dict unset cells_before [$inst getName]
    odb::dbInst_destroy $inst
  }
  puts "eco: [llength $decap_places] decap cells taken out"

  # Repair on the extracted wires
  global_route -start_incremental
  remove_series_buffers $block
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

  # Buffer the pins that repair left over their limits, and the macro
  # inputs that it left over its aim
  # Repair buffers a long net from its driver's end, so a macro input at the
  # far end can still see a slow edge, and a macro output cannot be sized.
  # A buffer at the pin itself leaves only a short stub on it.
  report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_pins_$round.txt
  set file [open $report_dir/eco_pins_$round.txt]
  set pin_misses {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line match name] && [lsearch -exact $pin_misses $name] < 0} {
      lappend pin_misses $name
    }
  }
  close $file
  foreach name [macro_pins_over_aim $report_dir/eco_macro_slews_$round.txt] {
    if {[lsearch -exact $pin_misses $name] < 0} {
      lappend pin_misses $name
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_buffers 0
  foreach name $pin_misses {
    if {[string first / $name] < 0} {
      continue
    }
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[get_property $pin direction] eq "input"} {
      insert_buffer -buffer_cell $pin_buffer_cell -load_pins $pin -location $location -buffer_name eco_pin -net_name eco_pin
    } else {
      insert_buffer -buffer_cell $pin_buffer_cell -net [get_nets -of_objects $pin] -location $location -buffer_name eco_pin -net_name eco_pin
    }
    incr pin_buffers
  }
  puts "eco: $pin_buffers pins buffered after repair"

  # Buffer the input ports whose loads lie far from their pins
  # A timing model lumps a port's wire into its pin, so a long port net
  # puts the model off the block: scan_mode, with 53 fF of wire to loads
  # 350 um from its pin, was 9.95 ps off (run 028). A buffer at the pin
  # leaves only a short stub on the port.
  if {$round == 1} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set port_buffers 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        continue
      }
      set box [$bterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set farthest 0
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      if {$farthest <= $port_wire_limit * $dbu} {
        continue
      }
      insert_buffer -buffer_cell $pin_buffer_cell -net [get_nets [$net getName]] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name eco_port -net_name eco_port
      incr port_buffers
      puts [format "eco: %s buffered at its pin, its farthest load was %.0f um away" [$bterm getName] [expr {$farthest / double($dbu)}]]
    }
    puts "eco: $port_buffers input ports buffered at their pins"
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_args
  if {[move_observation_taps $block] > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_args
  }
  if {[observe_branches $block] > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_args
  }

  # Legalize the new, resized and moved cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Find the changed cells and the nets whose pins changed or moved
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $touched] nets to route again"

  # Take the touched nets' wires out and route them again globally
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

  # Put back the decap that nothing covers
  set covered [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set db [ord::get_db]
  set restored 0
  foreach place $decap_places {
    lassign $place name master x y orient
    set master [$db findMaster $master]
    set x1 [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $covered $y]} {
      foreach span [dict get $covered $y] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  global_connect
  puts "eco: $restored of [llength $decap_places] decap cells put back"

  # Route the touched nets in detail
  set route_args [list -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations]
  if {[info exists ::env(DETAILED_ROUTE_ARGS)]} {
    lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
  }
  detailed_route {*}$route_args

  # Route again every net that the router left in a violation
  # The touched nets can meet a full channel or the tracks over a macro,
  # where the router gives up with markers left. Taking the wires of every
  # net in a marker out lets it place them afresh along their guides.
  for {set pass 1} {$pass <= $eco_reroute_passes} {incr pass} {
    set names [marker_nets $report_dir/eco_drc.rpt]
    if {[llength $names] == 0} {
      break
    }
    set cleared 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco: pass $pass routes again the $cleared nets in [llength $names] marked nets"
    detailed_route {*}$route_args
  }

  # Fill the gaps and check
  filler_placement $fill_cells
  global_connect
  check_placement
  check_antennas -report_file $report_dir/eco_antenna.txt

  # Extract again and report
  extract_routed $flow_dir/7_eco_$round.spef
  return [report_electrical $report_dir/eco_round_$round.txt]
}

extract_routed $flow_dir/6_route.spef
report_electrical $report_dir/eco_before.txt

# Run rounds until nothing is left over a limit
set hold_args {}
if {[info exists ::env(ECO_HOLD_ARGS)]} {
  set hold_args $::env(ECO_HOLD_ARGS)
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  puts "eco: round $round"
  if {[eco_round $round]} {
    break
  }
}
file copy -force $report_dir/eco_round_[expr {min($round, $eco_rounds)}].txt $report_dir/eco_after.txt

write_db $flow_dir/7_eco.odb
puts "eco: done"
