# vmem placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_grid

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers

# Place globally, driven by timing and routing
global_placement -timing_driven -routability_driven -density $place_density

# Replace the placer's buffers on constants and on the scan enable
source [file join [file dirname [info script]] fanout_trees.tcl]

# Count the logic instances
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[string match sg13g2_decap_* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} {
    continue
  }
  incr logic
}

# Choose spare group centres
# Centres are added greedily until every flop lies within the radius of
# one. The radius is cut by half a bin and a margin for legalization.
set bin [expr {round(40.0 * $dbu)}]
set reach [expr {($spare_radius - 30.0 - 15.0) * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr bins [list [expr {$x / $bin}] [expr {$y / $bin}]]
}
set centres {}
set uncovered $bins
while {[dict size $uncovered] > 0} {
  set best ""
  set best_count 0
  foreach candidate [dict keys $bins] {
    lassign $candidate cx cy
    set count 0
    dict for {key flops} $uncovered {
      lassign $key bx by
      if {hypot(($bx - $cx) * $bin, ($by - $cy) * $bin) <= $reach} {
        incr count $flops
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lappend centres $best
  lassign $best cx cy
  foreach key [dict keys $uncovered] {
    lassign $key bx by
    if {hypot(($bx - $cx) * $bin, ($by - $cy) * $bin) <= $reach} {
      dict unset uncovered $key
    }
  }
}
set spare_total [expr {int(ceil($spare_share * $logic))}]
set group_size [expr {int(ceil(double($spare_total) / [llength $centres]))}]
puts "spare: $logic logic instances, [llength $centres] groups of $group_size cells"

# Build the groups
# Inputs are tied low. Gates are dont_touch, flops are left free so that
# the clock tree builder accepts them.
set menu {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_dfrbpq_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_xor2_1}
set db [ord::get_db]
set index 0
set group 0
foreach centre $centres {
  lassign $centre cx cy
  set x [expr {$cx * $bin + $bin / 2}]
  set y [expr {$cy * $bin + $bin / 2}]
  set tie_net [odb::dbNet_create $block [format "spare_%02d_low" $group]]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] [format "spare_%02d_tie" $group]]
  [$tie findITerm L_LO] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  for {set cell 0} {$cell < $group_size} {incr cell} {
    set master [$db findMaster [lindex $menu [expr {$index % [llength $menu]}]]]
    set inst [odb::dbInst_create $block $master [format "spare_%02d_%d" $group $cell]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match *dfrbp* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    incr index
  }
  incr group
}
global_connect

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports
# Each switching port gets its own buffer next to the pin, so that its
# load and drive do not follow the logic behind it. This runs after the
# stitch, which wires the scan ports.
buffer_ports -inputs -outputs

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Report timing at the slow corner
set report_dir $flow_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 3 > $report_dir/place_paths.txt
report_checks -path_delay max -group_path_count 1 -format end > $report_dir/place_slack.txt
report_tns >> $report_dir/place_slack.txt
report_worst_slack -max -digits 3 >> $report_dir/place_slack.txt
report_design_area >> $report_dir/place_slack.txt
puts [exec cat $report_dir/place_slack.txt]

write_db $flow_dir/4_place.odb
write_def $flow_dir/placed.def
write_verilog $flow_dir/4_place.v
puts "place: done"
