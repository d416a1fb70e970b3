# vmem metal-only change on the released database

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_BASE)
read_sdc $::env(FLOW_SDC)
source $::platform/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set report_dir $flow_dir/reports
file mkdir $report_dir

# Record every cell with its master, place and orientation
proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set cells_before [cell_table $block]
puts "eco: [dict size $cells_before] cells in [file tail $::env(ECO_BASE)]"

# Take out the metal fill
# The router would see the fill as blockage. It is drawn again at the end
# with the rules of the finishing step.
set fill_count 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fill_count
}
puts "eco: $fill_count fill shapes taken out"

# Changed pins and nets
set ::eco_touched [dict create]
set ::eco_pins {}
set ::eco_spares {}
set ::eco_taken {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released database"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the released database"
  }
  return $net
}

# Fail unless a pin is on the net that the change was worked out on
proc expect_pin {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
  if {$found ne $net_name} {
    error "eco: $inst_name/$pin is on $found, not on $net_name as in the released database"
  }
}

# Move one pin onto a net
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend ::eco_pins "[$inst getName]/$pin [$net getName]"
}

# A new net for the change
proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# A spare is free while every input is on its group's tie net and its
# outputs drive nothing
proc spare_free {inst} {
  if {[lsearch -exact $::eco_taken [$inst getName]] >= 0} {
    return 0
  }
  if {![regexp {^spare_(\d+)_\d+$} [$inst getName] match group]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  expr {hypot($ax - $bx, $ay - $by)}
}

# Take the free spare nearest to the flop that it serves
# Each choice is a master and the input pin that the change uses. The other
# inputs stay on the group's tie-low net, so a NOR2 with B low or an A21OI
# with A1 and A2 low serves as an inverter. Returns the cell and its pin.
proc take_spare {choices flop_name purpose} {
  set flop [find_inst $flop_name]
  set best NULL
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set choice [lsearch -inline -index 0 $choices $master]
    if {$choice eq "" || ![spare_free $inst]} {
      continue
    }
    set reach [distance $inst $flop]
    if {$reach < $best_distance} {
      set best $inst
      set best_pin [lindex $choice 1]
      set best_distance $reach
    }
  }
  if {$best eq "NULL" || $best_distance > $::spare_radius} {
    error "eco: no free [join [lmap choice $choices {lindex $choice 0}] " or "] within $::spare_radius um of $flop_name"
  }

  # Spare gates are kept from repair by dont_touch, which also bars this edit
  $best setDoNotTouch 0
  lappend ::eco_taken [$best getName]
  set master [[$best getMaster] getName]
  regexp {^spare_(\d+)_} [$best getName] match group
  lappend ::eco_spares [list [$best getName] $master $group [format %.1f $best_distance] $flop_name $purpose]
  puts [format "eco: %s (%s, group %s) takes %s, %.1f um from %s" [$best getName] $master $group $purpose $best_distance $flop_name]
  return [list $best $best_pin]
}

# An inverter from the spares
set inverters {{sg13g2_inv_1 A} {sg13g2_nor2_1 A} {sg13g2_a21oi_1 B1}}

# The tie-low net of the spare group nearest to a flop
proc spare_tie {flop_name purpose} {
  set flop [find_inst $flop_name]
  set best NULL
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_tie$} [$inst getName] match group]} {
      continue
    }
    set reach [distance $inst $flop]
    if {$reach < $best_distance} {
      set best $inst
      set best_distance $reach
      set best_group $group
    }
  }
  if {$best eq "NULL" || $best_distance > $::spare_radius} {
    error "eco: no spare tie cell within $::spare_radius um of $flop_name"
  }
  lappend ::eco_spares [list [$best getName] [[$best getMaster] getName] $best_group [format %.1f $best_distance] $flop_name $purpose]
  puts [format "eco: %s (group %s) gives %s, %.1f um from %s" [$best getName] $best_group $purpose $best_distance $flop_name]
  return [find_net spare_${best_group}_low]
}

# Open the global routes for the change
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Make the change
source $::env(ECO_CHANGE)

# Take the changed nets' wires out and route them again
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $::eco_pins] pins moved, [dict size $::eco_touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

set route_args [list -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations]
if {[info exists ::env(DETAILED_ROUTE_ARGS)]} {
  lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
}
detailed_route {*}$route_args
check_antennas -report_file $report_dir/eco_antenna.txt

# Draw the metal fill again as the finishing step does
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set keepout_y0 [expr {$die_height - $keepout_size}]
density_fill -rules $::env(FILL_RULES_LOWER) -area [list 0 0 $die_width $keepout_y0]
density_fill -rules $::env(FILL_RULES_LOWER) -area [list $keepout_size $keepout_y0 $die_width $die_height]
density_fill -rules $::env(FILL_RULES_UPPER) -area [list 0 0 $die_width $die_height]
puts "eco: [llength [$block getFills]] fill shapes drawn"

# Hold the change to metal: no cell added, removed, moved, turned or resized
set cells_after [cell_table $block]
set differences 0
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts "eco: cell $name removed"
    incr differences
  } elseif {[dict get $cells_after $name] ne $entry} {
    puts "eco: cell $name changed from $entry to [dict get $cells_after $name]"
    incr differences
  }
}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts "eco: cell $name added"
    incr differences
  }
}
if {$differences > 0} {
  error "eco: $differences cells differ from the released database"
}
puts "eco: [dict size $cells_after] cells, none added, removed, moved or resized"

# Write the spares used, the moved pins and the nets routed again
set file [open $report_dir/spare_use.csv w]
puts $file "instance,master,group,distance_um,serves,purpose"
foreach entry $::eco_spares {
  lassign $entry instance master group reach serves purpose
  puts $file "$instance,$master,$group,$reach,[string map {\\ {}} $serves],\"$purpose\""
}
close $file
set file [open $report_dir/eco_change.txt w]
puts $file "# pins moved: instance/pin net"
puts $file [join $::eco_pins "\n"]
puts $file "# nets routed again"
puts $file [join [lsort [dict keys $::eco_touched]] "\n"]
close $file

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $flow_dir/final.v
puts "eco: done"
