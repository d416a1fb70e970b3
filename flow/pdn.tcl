# vmem power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_scan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal5 straps are kept to the macro grids. Over the rows they would lie
# parallel to the rails and block the via stacks from the rails to
# TopMetal1. TopMetal1 straps run to the die's edge, where the supply
# bars lie.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset [expr {$strap_tm1_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the bank grids
# Metal5 straps cross the SRAM's Metal4 supply pins and climb to the
# TopMetal1 straps that pass over the macro.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [expr {$strap_m5_pitch / 4.0}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Build the FIFO grids
# Turned by 90 degrees, the Metal4 supply pins run east to west and meet
# the TopMetal1 straps square, so stacked vias join them directly.
define_pdn_grid -name fifo -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary -starts_with POWER
add_pdn_connect -grid fifo -layers {Metal4 TopMetal1}

pdngen -dont_add_pins

# Draw the supply bars along the north and south edges
# Each edge has a VDD bar at the die edge and a VSS bar inside it, both on
# TopMetal1 in the die margin. VSS straps end on the inner bar. VDD straps
# stop short of it and pass under it on Metal5 to reach the outer bar.
set die [$block getDieArea]
set core [$block getCoreArea]
set to_dbu [list apply {{value} {expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}}}]
set bar [{*}$to_dbu $bar_width]
set gap [{*}$to_dbu $bar_gap]
set x0 [$core xMin]
set x1 [$core xMax]
set outer_north [list [expr {[$die yMax] - $gap - $bar}] [expr {[$die yMax] - $gap}]]
set inner_north [list [expr {[$die yMax] - 2 * $gap - 2 * $bar}] [expr {[$die yMax] - 2 * $gap - $bar}]]
set outer_south [list [expr {[$die yMin] + $gap}] [expr {[$die yMin] + $gap + $bar}]]
set inner_south [list [expr {[$die yMin] + 2 * $gap + $bar}] [expr {[$die yMin] + 2 * $gap + 2 * $bar}]]
set tm1 [$tech findLayer TopMetal1]
set m5 [$tech findLayer Metal5]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]
foreach {wire span} [list $vdd_wire $outer_north $vss_wire $inner_north $vdd_wire $outer_south $vss_wire $inner_south] {
  odb::dbSBox_create $wire $tm1 $x0 [lindex $span 0] $x1 [lindex $span 1] STRIPE
}

# Define the jumper via
set cut [$tech findLayer TopVia1]
set jumper_via [odb::dbVia_create $block jumper_via]
set params [$jumper_via getViaParams]
$params setBottomLayer $m5
$params setCutLayer $cut
$params setTopLayer $tm1
set cut_size [{*}$to_dbu 0.42]
set cut_space [{*}$to_dbu 0.42]
$params setXCutSize $cut_size
$params setYCutSize $cut_size
$params setXCutSpacing $cut_space
$params setYCutSpacing $cut_space
$params setXBottomEnclosure [{*}$to_dbu 0.1]
$params setYBottomEnclosure [{*}$to_dbu 0.1]
$params setXTopEnclosure [{*}$to_dbu 0.42]
$params setYTopEnclosure [{*}$to_dbu 0.42]
set strap [{*}$to_dbu $strap_tm1_width]
set cuts [expr {($strap - 2 * [{*}$to_dbu 0.42] + $cut_space) / ($cut_size + $cut_space)}]
# Keep the jumper three cuts tall. The strap ends 5.5 um beyond the
# core's edge, where the last rail's via stack lies under it, and a
# taller jumper breaks the TopVia1 spacing there.
set cut_rows 3
$params setNumCutRows $cut_rows
$params setNumCutCols $cuts
$jumper_via setViaParams $params
set via_size [expr {$cut_rows * ($cut_size + $cut_space) - $cut_space + 2 * [{*}$to_dbu 0.42]}]

# Trim the straps and add the jumpers
set jumpers 0
foreach net [list $vdd $vss] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1} {
        continue
      }
      if {[$box getDX] >= [$box getDY] || [$box getDX] > $strap} {
        continue
      }
      set bx0 [$box xMin]
      set bx1 [$box xMax]
      set by0 [$box yMin]
      set by1 [$box yMax]
      set xc [expr {($bx0 + $bx1) / 2}]
      if {$net eq $vss} {
        set top [lindex $inner_north 1]
        set bottom [lindex $inner_south 0]
      } else {
        set top [expr {[lindex $inner_north 0] - $gap}]
        set bottom [expr {[lindex $inner_south 1] + $gap}]
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $tm1 $bx0 $bottom $bx1 $top STRIPE
      if {$net eq $vdd} {
        set north_end [expr {[lindex $outer_north 0] + $via_size}]
        set south_end [expr {[lindex $outer_south 1] - $via_size}]
        odb::dbSBox_create $wire $m5 $bx0 [expr {$top - $via_size}] $bx1 $north_end STRIPE
        odb::dbSBox_create $wire $m5 $bx0 $south_end $bx1 [expr {$bottom + $via_size}] STRIPE
        foreach y [list [expr {$top - $via_size / 2}] [expr {$north_end - $via_size / 2}] \
                        [expr {$bottom + $via_size / 2}] [expr {$south_end + $via_size / 2}]] {
          odb::dbSBox_create $wire $jumper_via $xc $y STRIPE
        }
        incr jumpers 2
      }
    }
  }
}
puts "grid: [expr {$jumpers}] Metal5 jumpers under the VSS bars"

# Add supply pins at the taps
# The chip's TopMetal2 straps land on these. VDD taps lie on the outer
# bars, each VSS tap on the inner bar a fixed distance east.
set die_width [expr {[$die xMax] - [$die xMin]}]
set half_tap [{*}$to_dbu [expr {$tap_width / 2.0}]]
set vss_offset [{*}$to_dbu $tap_vss_offset]
foreach {net span_vdd span_vss fractions} [list north $outer_north $inner_north $taps_north south $outer_south $inner_south $taps_south] {
  foreach fraction $fractions {
    set xc [expr {round($fraction * $die_width)}]
    foreach {supply span x} [list $vdd $span_vdd $xc $vss $span_vss [expr {$xc + $vss_offset}]] {
      set name [$supply getName]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $supply $name]
        $bterm setIoType INOUT
        $bterm setSigType [$supply getSigType]
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tm1 [expr {$x - $half_tap}] [lindex $span 0] [expr {$x + $half_tap}] [lindex $span 1]
      $bpin setPlacementStatus FIRM
      puts [format "grid: %s tap at %.2f %.2f um" $name [expr {$x / double($dbu)}] [expr {([lindex $span 0] + [lindex $span 1]) / 2.0 / $dbu}]]
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/3_grid.odb
