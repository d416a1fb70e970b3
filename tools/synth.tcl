# vmem synthesis

# Take the inputs of the make recipe
set top vmem
set out_dir $::env(SYNTH_DIR)
set sdc_file $::env(SYNTH_SDC)
set rtl_files $::env(SYNTH_RTL)
set threads $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $threads

# Read the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read LEF for wire estimates
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $sram/lef/$macro.lef
}

# Bar cells left to layout
# Every flop is mapped to sg13g2_dfrbpq_1 so that the scan swap to
# sg13g2_sdfrbpq_1 is pin for pin. Flops with Q_N have no scan twin.
set_dont_use {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep registers as written
# Layout, the equivalence checker and the sign-off's register check pair
# registers by name, so none is dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the hub's units apart
# Their cells keep their instance paths as prefixes in the flat netlist,
# so that layout can hold the whole hub in the west band.
set_keep_hierarchy -in_place vmem_request vmem_lane_agu vmem_steer vmem_write_xbar \
  vmem_read_xbar vmem_reorder vmem_dma_window

# Read the design
read_rtl -top $top {*}$rtl_files
link_design $top

# Keep the instantiated clock gates, also those always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Reset bypass muxes stay as instantiated
set reset_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]
puts "synth: [llength $reset_muxes] reset bypass muxes kept"
if {[llength $reset_muxes] > 0} {
  set_dont_touch $reset_muxes
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
synthesize -effort medium -stages $out_dir/stages
report_results
write_netlist -flat -paths $out_dir/vmem.v
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Count cells
set all_cells 0
set logic 0
set buffers 0
set ties 0
set flops 0
set gates 0
set macro_count 0
set cell_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr all_cells
  if {[string match RM_IHPSG13_* $master]} {
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match sg13g2_tie* $master]} {
    incr ties
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } else {
    incr logic
    if {[string match sg13g2_dfrbp* $master]} {
      incr flops
    } elseif {$master eq "sg13g2_slgcp_1"} {
      incr gates
    }
  }
}
set counts [open $out_dir/counts.txt w]
puts $counts "cells_all $all_cells"
puts $counts "cells_logic $logic"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "macros $macro_count"
puts $counts [format "cell_area_um2 %.1f" $cell_area]
close $counts
puts "synth: $all_cells instances, $logic logic cells, $flops flops, $macro_count macros, [format %.0f $cell_area] um2 of cells"
