# vmem scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock port behind a clock pin
# The walk passes clock gates and buffers back to a port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Sort flops by domain
set domain_flops [dict create]
foreach {clock chains} $scan_domains {
  dict set domain_flops $clock {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $clock]} {
    error "scan: [$inst getName] has clock '$clock', which has no chains"
  }
  dict lappend domain_flops $clock $inst
}

# Order the flops of a domain in strips
# The die is taken in three parts (band, bank column, east of the column),
# each in strips that run east and west in turn, so that chain links stay
# short and cross the column only between parts.
set column_x0 ""
set column_x1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set box [$inst getBBox]
    if {$column_x0 eq "" || [$box xMin] < $column_x0} {
      set column_x0 [$box xMin]
    }
    if {$column_x1 eq "" || [$box xMax] > $column_x1} {
      set column_x1 [$box xMax]
    }
  }
}
set strip [expr {round(40.0 * $dbu)}]

set chained 0
foreach {clock chains} $scan_domains {
  set keyed {}
  foreach inst [dict get $domain_flops $clock] {
    lassign [$inst getLocation] x y
    set part [expr {$x < $column_x0 ? 0 : ($x < $column_x1 ? 1 : 2)}]
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$part * 1000000 + $row}] $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  # Split into balanced chains
  set count [llength $ordered]
  set chain_count [llength $chains]
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set length [expr {$count / $chain_count + ($index < $count % $chain_count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # Link scan_in, the flops and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || $length == 0} {
      error "scan: chain $chain has no ports or no flops"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
    }

    # Move scan_out from its tie to the last flop
    set old [$scan_out getNet]
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $chain on $clock, $length flops, ends on [[lindex $members end] getName]"
    incr chained $length
  }
}
puts "scan: $chained flops in $scan_chains chains"
