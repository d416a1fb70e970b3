# vmem floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design vmem
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core
# The outline is frozen, because the supply taps that sign-off takes as
# sources follow it. The netlist must still fill it at about the starting
# utilization.
lassign $core_size core_width core_height
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $core_utilization) > 0.01} {
  error [format "floorplan: utilization %.3f is more than 0.01 from %.2f" $utilization $core_utilization]
}
set core_margin_side [expr {ceil($core_margin_side / $site_width) * $site_width}]
set core_margin_edge [expr {ceil($core_margin_edge / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_side}]
set die_height [expr {$core_height + 2 * $core_margin_edge}]
set core_x0 $core_margin_side
set core_y0 $core_margin_edge
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Take the core as the rows cover it
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Lay tracks on the cells' grid
# The platform's tracks miss the cells' pins, so Metal1 to Metal5 take
# the cell grid of 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Find the macros
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "floorplan: no macro $name"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set bank_master [[find_macro {g_bank[0].u_bank.u_sram.u_macro}] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set fifo_master [[find_macro u_dma_bridge.u_dma_fifo.u_sram_low.u_macro] getMaster]
set fifo_long [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_short [expr {[$fifo_master getHeight] / double($dbu)}]

# Size the shared channels
# Bank 8 is flush with the core's top edge. Channel 0 under bank 0 takes
# what is left, and the shared channels shrink if it would fall below
# its minimum.
set channel [expr {$core_height - 9 * $bank_height}]
set channel_zero [expr {$channel - 4 * $channel_height}]
if {$channel_zero < $channel_min_height} {
  set channel_height [expr {$channel / 5.0}]
  set channel_zero $channel_height
}
puts [format "floorplan: shared channels %.1f um, channel 0 %.1f um" $channel_height $channel_zero]

# Place the bank column
# Even banks are R0 with their pins down, odd banks MX with their pins up,
# so that banks 1 and 2, 3 and 4, 5 and 6, 7 and 8 face one channel each,
# and bank 0 faces channel 0.
set column_x0 [snap [expr {$core_x0 + $band_width}] $site_width]
set column_x1 [expr {$column_x0 + $bank_width}]
set top [expr {$core_y1 - $bank_height}]
set bank_y(8) $top
for {set bank 7} {$bank >= 0} {incr bank -1} {
  if {$bank % 2 == 1} {
    set bank_y($bank) [expr {$bank_y([expr {$bank + 1}]) - $channel_height - $bank_height}]
  } else {
    set bank_y($bank) [expr {$bank_y([expr {$bank + 1}]) - $bank_height}]
  }
}
for {set bank 0} {$bank < 9} {incr bank} {
  set orient [expr {$bank % 2 == 0 ? "R0" : "MX"}]
  set inst [find_macro "g_bank\[$bank\].u_bank.u_sram.u_macro"]
  place_macro -macro_name [$inst getName] -location [list $column_x0 [snap $bank_y($bank) 0.005]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Place the FIFO macros
# Turned by 90 degrees and stacked at the east edge, pins facing west into
# the DMA channel.
set fifo_x [snap [expr {$core_x1 - $fifo_short}] 0.005]
set fifo_high_y [snap [expr {$core_y1 - $fifo_long}] 0.005]
set fifo_low_y [snap [expr {$fifo_high_y - $fifo_long}] 0.005]
foreach {pattern y} [list u_dma_bridge.u_dma_fifo.u_sram_high.u_macro $fifo_high_y u_dma_bridge.u_dma_fifo.u_sram_low.u_macro $fifo_low_y] {
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $fifo_x $y] -orientation R270 -exact
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: band %.1f um, column %.1f to %.1f um, DMA channel %.1f um" \
  [expr {$column_x0 - $core_x0}] $column_x0 $column_x1 [expr {$fifo_x - $column_x1}]]

# Bar the north-west keep-out
# It takes no rows, cells, macros or Metal1 to Metal3 wires, but metal
# fill is allowed there.
set keepout_x1 $keepout_size
set keepout_y0 [expr {$die_height - $keepout_size}]
set to_dbu [list apply {{value} {expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}}}]
set kx0 0
set ky0 [{*}$to_dbu $keepout_y0]
set kx1 [{*}$to_dbu $keepout_x1]
set ky1 [{*}$to_dbu $die_height]
odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer {Metal1 Metal2 Metal3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx0 $ky0 $kx1 $ky1
}

# Cut the rows under the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 || [$box xMin] >= $kx1} {
    continue
  }
  set name [$row getName]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set first_site [expr {int(ceil(double($kx1 - [$box xMin]) / $spacing))}]
  set sites [expr {[$row getSiteCount] - $first_site}]
  set x [expr {[$box xMin] + $first_site * $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $origin_y $orient HORIZONTAL $sites $spacing
}

# Cut the rows under the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep each bank's interface at its pins
# The DOUT registers, collars and clock gates of a bank must lie within
# reach of its pins, because the read path has under 1 ns left after the
# macro's clock to output, and timing-driven placement alone pulls them
# towards the read crossbar in the band. Each bank gets a fence along its
# pin edge, just deep enough for its cells at the fence density, so that
# the middle of the channel stays open to the window and crossbar logic.
# The density is low because the flops grow by the scan swap, and two rows
# are added for the halo, whose rows are cut.
for {set bank 0} {$bank < 9} {incr bank} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string first "g_bank\[$bank\].u_bank." [string map {\\ {}} [$inst getName]]] == 0} {
      lappend members $inst
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  set depth [expr {(ceil($area / $fence_density / $bank_width / $row_height) + 2) * $row_height}]
  if {$bank % 2 == 0} {
    set y1 $bank_y($bank)
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {$bank_y($bank) + $bank_height}]
    set y1 [expr {$y0 + $depth}]
  }
  set fence_name "bank_$bank"
  set region [odb::dbRegion_create $block $fence_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [{*}$to_dbu $column_x0] [{*}$to_dbu $y0] [{*}$to_dbu $column_x1] [{*}$to_dbu $y1]
  set group [odb::dbGroup_create $region $fence_name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %d cells of bank %d fenced in %.1f um at its pins" [llength $members] $bank $depth]
}

# Soften the channel mouths
# The placer fills the ends of the channels with band and bridge logic,
# and routing then overflows where the bank buses enter. Partial blockages
# keep room for the wires at both ends of each channel.
set mouths {}
for {set bank 0} {$bank < 9} {incr bank 2} {
  if {$bank == 0} {
    set y0 $core_y0
    set y1 $bank_y(0)
  } else {
    set y0 [expr {$bank_y([expr {$bank - 1}]) + $bank_height}]
    set y1 $bank_y($bank)
  }
  lappend mouths [list $column_x0 $y0 [expr {$column_x0 + $mouth_length}] $y1]
  lappend mouths [list [expr {$column_x1 - $mouth_length}] $y0 $column_x1 $y1]
}
foreach mouth $mouths {
  create_blockage -region $mouth -max_density $mouth_density
}

# Place the pins where release 1.2 has them
# The chip's top owner drops each later netlist in on release 1.2's pins,
# pin order and outline, and place_pins moves them with the netlist (1,025
# of 1,044 moved on release 1.2's own sources laid out anew). The file is
# generated from release 1.2's abstract by scripts/pin_placement.py.
source [file join [file dirname [info script]] pins.tcl]

# Stop on a signal port that the file does not place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports without a place in pins.tcl, such as [lindex $unplaced 0]"
}

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
puts "floorplan: done"
