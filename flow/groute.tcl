# vmem global routing

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_cts

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set report_dir $flow_dir/reports
file mkdir $report_dir

# Set the global routing capacity
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Count the overflow against the adjusted capacity
# So far every edge over its adjusted capacity has still had free tracks,
# and detailed routing has closed on such guides, so the run goes on by
# default. Each count goes to overflow.txt, and the physical check fails on
# the congestion report, so the miss stays listed. GLOBAL_ROUTE_ARGS
# without -allow_congestion stops the run here instead.
set groute_args {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
  set groute_args $::env(GLOBAL_ROUTE_ARGS)
}
proc check_overflow {report} {
  if {![file exists $report]} {
    error "groute: no congestion report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set areas [regexp -all {violation type:} $text]
  set tracks 0
  foreach {match excess} [regexp -all -inline {congestion:(\d+)} $text] {
    incr tracks $excess
  }
  set line "[file tail $report]: $areas congested areas, $tracks tracks over capacity"
  puts "groute: $line"
  set file [open $::report_dir/overflow.txt a]
  puts $file $line
  close $file
  if {$areas > 0 && [lsearch -exact $::groute_args -allow_congestion] < 0} {
    error "groute: global routing left $areas congested areas over capacity"
  }
}

# Route globally
file delete $report_dir/congestion.rpt $report_dir/congestion_repaired.rpt $report_dir/overflow.txt
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations $route_congestion_iterations {*}$groute_args
check_overflow $report_dir/congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental

# Put the observation taps on the macro pin nets, then repair once
# The moves leave long test-mode nets that the observation flops still time
# in the functional mode, and the electrical repair then splits some pin
# nets into branches, which the folds observe. Timing is repaired once
# behind all of it, because each full repair moves enough of the design to
# change the congestion at the channel mouths.
move_observation_taps $block
repair_design
if {[observe_branches $block] > 0} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental {*}$groute_args -congestion_report_file $report_dir/congestion_repaired.rpt
check_overflow $report_dir/congestion_repaired.rpt

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# Fill empty sites with decap
# Decap goes in before detailed routing, because next to some cells it
# breaks the Metal1 spacing rule once the wires are drawn. Gaps narrower
# than the smallest decap get plain fill after routing, and the channel
# mouths, whose placement blockages hold them at half density, get none.
set decap_masters [lmap name $decap_cells {[ord::get_db] findMaster $name}]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= [$area yMin] && $y < [$area yMax]} {
      dict lappend taken $y [list [$area xMin] [$area xMax]]
    }
  }
}
set decaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set row_end [$box xMax]
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  lappend spans [list $row_end $row_end]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$end <= $x} {
      continue
    }
    set start [expr {min($start, $row_end)}]
    foreach master $decap_masters {
      set width [$master getWidth]
      while {$x + $width <= $start} {
        set inst [odb::dbInst_create $block $master "DECAP_$decaps"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr decaps
        incr x $width
      }
    }
    if {$end > $x} {
      set step [$row getSpacing]
      set x [expr {[$box xMin] + (($end - [$box xMin] + $step - 1) / $step) * $step}]
    }
    if {$x >= $row_end} {
      break
    }
  }
}
global_connect
puts "groute: $decaps decap cells placed"

# Report timing before detailed routing
estimate_parasitics -global_routing
report_tns > $report_dir/groute_slack.txt
report_worst_slack -max -digits 3 >> $report_dir/groute_slack.txt
report_worst_slack -min -digits 3 >> $report_dir/groute_slack.txt
report_design_area >> $report_dir/groute_slack.txt
puts [exec cat $report_dir/groute_slack.txt]
write_db $flow_dir/6_groute.odb
puts "groute: done"
