# Port slack of the block and of its timing model

set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set views $::env(MODEL_VIEWS)
set_thread_count $::env(THREADS)

# Ports timed on each clock, with their budget in ns
set arcs {
  core_clk 3.3 {vec_req_valid vec_req_write vec_req_base[0] vec_req_wdata[200] vec_req_ready vec_rsp_valid vec_rsp_rdata[100]}
  dma_clk 5.0 {dma_in_valid dma_in_data[10] dma_out_ready dma_in_ready dma_out_valid dma_out_data[30]}
  ring_clk 18.0 {ring_in_valid ring_in_first ring_in_data[3] ring_out_valid ring_out_first ring_out_data[12]}
}

# Read the block flat, or its model inside the harness
if {$side eq "block"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  # The SRAMs have no fast view at -40 C, so their -55 C view stands in,
  # as it did when the models were written.
  set sram_corner [string map {m40C m55C} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram/lib/${cell}_$sram_corner.lib
  }
  read_verilog $views/vmem.v
  link_design vmem
} elseif {$side eq "model"} {
  read_liberty $views/vmem_$corner.lib
  read_verilog $::env(MODEL_HARNESS)
  link_design vmem_harness
} else {
  error "model timing: MODEL_SIDE is $side, not block or model"
}
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
if {$side eq "block"} {
  read_spef $views/vmem_$corner.spef
}

# Set the same budgets and loads on both sides
foreach {clock budget names} $arcs {
  foreach name $names {
    set port [get_ports $name]
    if {[llength $port] != 1} {
      error "model timing: no port $name"
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay -clock $clock -max $budget $port
      set_input_delay -clock $clock -min 0.0 $port
    } else {
      set_output_delay -clock $clock -max $budget $port
      set_output_delay -clock $clock -min 0.0 $port
      set_load 0.020 $port
    }
  }
}

# Write the worst setup and hold slack of each port
set channel [open $::env(MODEL_OUTPUT) w]
puts $channel "port\tclock\tcheck\tslack_ns"
foreach {clock budget names} $arcs {
  foreach name $names {
    set port [get_ports $name]
    set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst none
      foreach path [find_timing_paths $way $port -path_delay $delay] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $channel "$name\t$clock\t$check\t$worst"
      puts "model timing: $side $corner $name $check $worst"
    }
  }
}
close $channel
