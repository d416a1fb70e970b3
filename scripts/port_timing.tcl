# Port timing by group

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set design_file $::env(PORT_DESIGN)
set spef_file $::env(PORT_SPEF)
set sdc_file $::env(PORT_SDC)
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set report_file $::env(PORT_REPORT)
set_thread_count $::env(THREADS)

# Port groups of each mode, as the constraints list their interfaces
# The functional constraints keep the scan ports' budgets, so the chip
# times these ports in that mode too. scan_en and scan_mode are held
# constant in both modes.
set mode_groups {
  func {
    vec_inputs input {vec_req_valid vec_req_write vec_req_base* vec_req_stride* vec_req_wdata* vec_req_wstrb*}
    vec_outputs output {vec_req_ready vec_rsp_valid vec_rsp_rdata*}
    dma_inputs input {dma_in_valid dma_in_data* dma_out_ready}
    dma_outputs output {dma_in_ready dma_out_valid dma_out_data*}
    ring_inputs input {ring_in_valid ring_in_first ring_in_data*}
    ring_outputs output {ring_out_valid ring_out_first ring_out_data*}
    scan_inputs input {scan_in*}
    scan_outputs output {scan_out*}
  }
  shift {
    scan_inputs input {scan_in*}
    scan_outputs output {scan_out*}
  }
}
if {![dict exists $mode_groups $mode]} {
  error "port timing: PORT_MODE is $mode, not [join [dict keys $mode_groups] { or }]"
}

# Check every input before reading any
# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
set cell_lib $platform/lib/sg13g2_stdcell_$corner.lib
set macro_libs [lmap cell $macro_cells {string cat $sram/lib/${cell}_[string map {m40C m55C} $corner].lib}]
foreach path [list $design_file $spef_file $sdc_file $cell_lib {*}$macro_libs] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "port timing: $path is missing or empty"
  }
}

# Read the corner's Liberty
read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}

# Read the routed design
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach cell $macro_cells {
    read_lef $sram/lef/$cell.lef
  }
  read_def $design_file
}
puts "port timing: $design_file read"

# Read the wires ahead of the constraints
# The port budgets count from the mean clock arrival at the registers,
# which the constraints look up as they are read. Without the wires and
# the built tree, they would count from the clock's source instead.
read_spef $spef_file
puts "port timing: $spef_file read"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "port timing: $sdc_file read, $mode mode at $corner"

# Find the worst path of a group at one check
proc worst_path {direction ports delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
  }
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Write the table
set channel [open $report_file w]
puts $channel "# Port timing of $mode mode at $corner, worst path of each group in ns"
puts $channel "# design $design_file"
puts $channel "# parasitics $spef_file"
puts $channel "# constraints $sdc_file"
puts $channel [join {mode corner group ports setup_slack setup_arrival setup_required setup_start setup_end
  hold_slack hold_arrival hold_required hold_start hold_end} \t]
set missing {}
set groups [dict get $mode_groups $mode]
foreach {group direction patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    lappend missing "$group has no ports"
    continue
  }
  foreach port $ports {
    if {[get_property $port direction] ne $direction} {
      error "port timing: [get_full_name $port] of $group is not an $direction"
    }
  }

  set fields [list $mode $corner $group [llength $ports]]
  set summary {}
  foreach {check delay} {setup max hold min} {
    set path [worst_path $direction $ports $delay]
    if {$path eq ""} {
      lappend missing "$group has no $check path"
      lappend fields none none none none none
      lappend summary "no $check path"
      continue
    }
    set times [lmap property {slack arrival required} {format %.3f [get_property $path $property]}]
    lappend fields {*}$times [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    lappend summary [format "%s slack %s arrival %s required %s" $check {*}$times]
  }
  puts $channel [join $fields \t]
  puts "port timing: $group, [llength $ports] ports, [join $summary {, }]"
}
close $channel

if {[llength $missing] > 0} {
  file delete $report_file
  error "port timing: [join $missing {, }]"
}
puts "port timing: [expr {[llength $groups] / 3}] groups written to $report_file"
