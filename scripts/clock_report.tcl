# Clock tree report

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set def_file $::env(CLOCK_DEF)
set sdc_file $::env(CLOCK_SDC)
set out_file $::env(CLOCK_REPORT)

# Read both corners
define_corners slow fast
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell $macro_cells {
  read_lef $sram/lef/$cell.lef
  read_liberty -corner slow $sram/lib/${cell}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${cell}_fast_1p32V_m55C.lib
}
read_def $def_file

# Apply an edit of the layout, for the bad case
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Extract the routed wires and read them back for both corners
# The extraction alone annotates one corner only, which then times the
# clock nets without their wires, about 0.9 ns early on core_clk at the slow
# corner against the sign-off. Read back from the SPEF, the wires count at
# both corners.
source $platform/setRC.tcl
set spef_file $::env(CLOCK_SPEF)
if {![file exists $spef_file] || [file mtime $spef_file] <= [file mtime $def_file]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file

# Read one pin's rising clock arrival, midway between early and late
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock report: cannot read the arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Sort the clock pins into registers, gates and macros
set registers {}
set gates {}
foreach pin [all_registers -clock_pins] {
  set name [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $name]} {
    continue
  }
  if {[string match *lgcp* $name]} {
    lappend gates $pin
  } else {
    lappend registers $pin
  }
}
set macro_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[regexp {_CLK$} [get_name $pin]]} {
        lappend macro_pins $pin
      }
    }
  }
}
puts "clock report: [llength $registers] register, [llength $gates] gate and [llength $macro_pins] macro clock pins"
if {[llength $registers] == 0 || [llength $macro_pins] == 0} {
  error "clock report: no register or macro clock pins found"
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

set report [open $out_file w]
puts $report [format "%-9s %-5s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min_ns mean_ns max_ns skew_ns]

foreach corner {slow fast} {
  foreach clock {core_clk dma_clk ring_clk} {
    foreach {kind pins} [list registers $registers gates $gates macros $macro_pins] {
      set values {}
      foreach pin $pins {
        set value [rise_arrival $pin $clock $corner]
        if {$value ne ""} {
          lappend values $value
          set arrival($corner,[get_full_name $pin]) $value
        }
      }
      if {[llength $values] == 0} {
        continue
      }
      lassign [spread $values] low mean high skew
      set line [format "%-9s %-5s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind [llength $values] $low $mean $high $skew]
      puts $report $line
      puts "clock report: $line"
    }
  }
}

# Compare each macro port's clock with its DOUT registers
# A positive lead means that the macro is clocked before the registers
# that capture its read data. Each FIFO macro holds one half of the word,
# so its port's registers are that half of the port's DOUT register.
set macro_ports {}
for {set bank 0} {$bank < 9} {incr bank} {
  lappend macro_ports [list "bank $bank" "g_bank\[$bank\].u_bank.u_sram.u_macro/A_CLK" "g_bank\\\[$bank\\\].u_bank.dout_q*" 0 63]
}
foreach {half low} {low 0 high 32} {
  foreach {port side} {A a B b} {
    lappend macro_ports [list "FIFO $half $port" "u_dma_bridge.u_dma_fifo.u_sram_$half.u_macro/${port}_CLK" \
      "u_dma_bridge.u_dma_fifo.u_port_$side.dout_q*" $low [expr {$low + 31}]]
  }
}
puts $report ""
puts $report [format "%-12s %-5s %10s %12s %10s" port corner macro_ns dout_mean_ns lead_ns]
set leads {}
foreach corner {slow fast} {
  foreach entry $macro_ports {
    lassign $entry label macro_pin pattern first last
    if {![info exists arrival($corner,$macro_pin)]} {
      error "clock report: no arrival at $macro_pin"
    }
    set values {}
    foreach pin $registers {
      set name [get_full_name $pin]
      if {![string match $pattern $name] || ![info exists arrival($corner,$name)]} {
        continue
      }
      if {![regexp {dout_q\[(\d+)\]} $name match index] || $index < $first || $index > $last} {
        continue
      }
      lappend values $arrival($corner,$name)
    }
    if {[llength $values] != $last - $first + 1} {
      error "clock report: [llength $values] DOUT registers found for $label, where [expr {$last - $first + 1}] are needed"
    }
    lassign [spread $values] low mean high skew
    set lead [expr {$mean - $arrival($corner,$macro_pin)}]
    lappend leads $lead
    set line [format "%-12s %-5s %10.3f %12.3f %10.3f" $label $corner $arrival($corner,$macro_pin) $mean $lead]
    puts $report $line
    puts "clock report: $line"
  }
}
close $report
puts [format "clock report: macro lead over the DOUT registers %.3f to %.3f ns, table in %s" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $out_file]

# Fail on a macro port that does not lead its DOUT registers
set min_lead 0.02
set least [tcl::mathfunc::min {*}$leads]
if {$least < $min_lead} {
  puts [format "clock report: FAIL, a macro port leads its DOUT registers by %.3f ns, under %.3f ns" $least $min_lead]
  exit 1
}
puts [format "clock report: every macro port leads its DOUT registers by at least %.3f ns" $min_lead]
