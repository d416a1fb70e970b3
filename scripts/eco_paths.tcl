# Slack of the paths that the change touches

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)

# Read one corner with the sign-off's parasitics of that corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach cell $macro_cells {
  read_lef $sram/lef/$cell.lef
  set view [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  read_liberty $sram/lib/${cell}_$view.lib
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Report the worst path into each changed register and out of the inverted one
set output [open $::env(PATHS_OUTPUT) w]
puts $output "path\tendpoint\tslack_ns"
set flops {{u_ring.ring_out_data\[8\]$_DFF_PN0_} {u_ring.ring_out_data\[9\]$_DFF_PN0_} {u_ring.steal_age\[4\]$_DFFE_PN0P_}}
foreach flop $flops {
  set paths [find_timing_paths -to [get_pins $flop/D] -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eco paths: no $check path to $flop/D"
  }
  set path [lindex $paths 0]
  puts $output "to [string map {\\ {}} $flop]/D\t[get_full_name [get_property $path endpoint]]\t[format %.3f [get_property $path slack]]"
}
set paths [find_timing_paths -from [get_pins [lindex $flops 2]/CLK] -path_delay $check -group_path_count 1]
if {[llength $paths] == 0} {
  error "eco paths: no $check path from [lindex $flops 2]"
}
set path [lindex $paths 0]
puts $output "from u_ring.steal_age\[4\]\t[get_full_name [get_property $path endpoint]]\t[format %.3f [get_property $path slack]]"
close $output
puts "eco paths: [exec cat $::env(PATHS_OUTPUT)]"
