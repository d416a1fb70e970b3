# vmem layout setup

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set flow_dir $::env(FLOW_DIR)

set_thread_count $::env(THREADS)

# Read the physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $macro_cells {
  read_lef $sram/lef/$cell.lef
}

# Keep the technology LEF's cut resistances for extraction
set cut_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    dict set cut_resistance [$layer getName] [$layer getResistance]
  }
}

# Read the timing views at the slow and fast corners
# Setup binds at the slow corner and hold at the fast one, and repair sees
# both only when both are loaded.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell $macro_cells {
  read_liberty -corner slow $sram/lib/${cell}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${cell}_fast_1p32V_m55C.lib
}

# Read the previous stage
proc load_stage {stage} {
  read_db $::flow_dir/$stage.odb
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
}

# Keep cells out of repair
# Scan flops are placed by the scan scripts only, and the clock gates,
# latches and tri-state drivers are never added by repair.
set_dont_use {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dfrbp_* sg13g2_dfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
}
