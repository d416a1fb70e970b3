# vmem abstract test top

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set abstract $::env(ABSTRACT_LEF)
set out_dir $::env(ABSTRACT_DIR)
set session $::env(ABSTRACT_SESSION)
set_thread_count $::env(THREADS)
file mkdir $out_dir

# Choose the nets and layers of the session
# The pin session routes every block pin net and the keep-out nets on the
# block's own layers. The low session routes the keep-out nets alone on
# Metal1 and Metal2, because the block's layers leave Metal1 unused.
switch $session {
  pins {
    set route_layers $signal_layers
    set block_nets 1
    set keepout_layers {Metal3 Metal2}
  }
  low {
    set route_layers Metal1-Metal2
    set block_nets 0
    set keepout_layers {Metal1 Metal2}
  }
  default {
    error "abstract: unknown session $session"
  }
}

# Read the technology and the abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster vmem]
if {$master eq "NULL"} {
  error "abstract: $abstract holds no macro vmem"
}

# Make the top
# The margin is a whole number of both track pitches, 0.48 and 0.42 um,
# so that the block's pins stay on the top's tracks.
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip abstract_top]
set margin [expr {round(20.16 * $dbu)}]
set block_width [$master getWidth]
set block_height [$master getHeight]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]

# Lay the block's tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
puts [format "abstract: die %.2f x %.2f um, block at %.2f %.2f" \
  [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] \
  [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}]]

# Place the block
set vmem [odb::dbInst_create $block $master u_vmem]
$vmem setOrient R0
$vmem setLocation $margin $margin
$vmem setPlacementStatus FIRM

# Add a port on a net
proc add_port {net name layer x0 y0 x1 y1} {
  set term [odb::dbBTerm_create $net $name]
  $term setSigType SIGNAL
  $term setIoType INOUT
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

# Connect every block signal pin to a port on the nearest die edge
# The supply taps are left out, because the chip's grid lands on them.
set pins 0
set supplies {}
if {$block_nets} {
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      continue
    }
    set shapes [lmap mpin [$mterm getMPins] {$mpin getGeometry}]
    if {[llength $shapes] != 1 || [llength [lindex $shapes 0]] != 1} {
      error "abstract: pin $name has more than one shape"
    }
    set box [lindex $shapes 0 0]
    set layer [[$box getTechLayer] getName]
    set x0 [expr {[$box xMin] + $margin}]
    set y0 [expr {[$box yMin] + $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set depth [expr {max($x1 - $x0, $y1 - $y0)}]
    set net [odb::dbNet_create $block $name]
    set sides [list \
      west [$box xMin] east [expr {$block_width - [$box xMax]}] \
      south [$box yMin] north [expr {$block_height - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -real $sides] 0]
    switch $side {
      west {add_port $net $name $layer 0 $y0 $depth $y1}
      east {add_port $net $name $layer [expr {$die_width - $depth}] $y0 $die_width $y1}
      south {add_port $net $name $layer $x0 0 $x1 $depth}
      north {add_port $net $name $layer $x0 [expr {$die_height - $depth}] $x1 $die_height}
    }
    [$vmem findITerm $name] connect $net
    incr pins
  }
  puts "abstract: $pins block pins, each on a net to its own port; left out: [join $supplies {, }]"
}

# Add the keep-out nets
# Each net joins a port on the keep-out's west side to one on its north
# side near the east end, so that its wire runs across the whole corner.
# The margin beside the keep-out is closed on every layer, so that the
# wires cannot leave the keep-out, and the ports sit two tracks inside it,
# because the router takes a port that abuts a blockage for a short.
set keepout [expr {round($keepout_size * $dbu)}]
set keepout_x0 $margin
set keepout_y0 [expr {$margin + $block_height - $keepout}]
set keepout_x1 [expr {$margin + $keepout}]
set keepout_y1 [expr {$margin + $block_height}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 $keepout_y0 $keepout_x0 $die_height
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y1 $keepout_x1 $die_height
  }
}
lassign $keepout_layers west_layer north_layer
set keepout_nets 16
set step [expr {round(10.08 * $dbu)}]
set half [expr {round(0.1 * $dbu)}]
set depth [expr {round(0.72 * $dbu)}]
set track_x [expr {round(0.48 * $dbu)}]
set track_y [expr {round(0.42 * $dbu)}]
set west_x [expr {$keepout_x0 + 2 * $track_x}]
set north_y [expr {$keepout_y1 - 2 * $track_y}]
for {set index 0} {$index < $keepout_nets} {incr index} {
  set y [expr {($keepout_y0 + (2 + $index) * $step) / $track_y * $track_y}]
  set x [expr {($keepout_x1 - (2 + $index) * $step) / $track_x * $track_x}]
  set net [odb::dbNet_create $block keepout_$index]
  add_port $net keepout_${index}_west $west_layer $west_x [expr {$y - $half}] [expr {$west_x + $depth}] [expr {$y + $half}]
  add_port $net keepout_${index}_north $north_layer [expr {$x - $half}] [expr {$north_y - $depth}] [expr {$x + $half}] $north_y
}
puts [format "abstract: %d keep-out nets from its west side on %s to its north side on %s, keep-out %.2f %.2f %.2f %.2f" \
  $keepout_nets $west_layer $north_layer [expr {$keepout_x0 / double($dbu)}] [expr {$keepout_y0 / double($dbu)}] \
  [expr {$keepout_x1 / double($dbu)}] [expr {$keepout_y1 / double($dbu)}]]

# Route globally
# The route goes on past overflow, so that a pin that cannot be reached
# ends as violations on its own net rather than as a stopped run.
set_routing_layers -signal $route_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out_dir/${session}_congestion.rpt \
  -congestion_iterations $route_congestion_iterations -allow_congestion

# Route in detail
detailed_route -output_drc $out_dir/${session}_route_drc.rpt -droute_end_iter $route_iterations

# Check the rules again on the whole top
drt::check_drc -output_file $out_dir/${session}_drc.rpt

# Write the routed top
write_def $out_dir/$session.def
puts "abstract: $session routed, $out_dir/$session.def written"
