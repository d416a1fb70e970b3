# Standard delay file of the routed block at one corner, from the hand-off
# views' parasitics, for simulations with delays

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(SDF_CORNER)
set sram_corner $::env(SDF_SRAM_CORNER)

read_db $::env(SDF_DATABASE)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram/lib/${cell}_$sram_corner.lib
}
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)
# The reset arcs are left out of timing, but a simulation needs their delays
write_sdf -divider . -include_typ -compute_unused_arcs $::env(SDF_OUTPUT)
puts "sdf: $::env(SDF_OUTPUT) written for $corner"
