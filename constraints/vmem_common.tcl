# Vector memory constraints for every mode

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name dma_clk -period $dma_period [get_ports dma_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Vector port on core_clk
set vec_inputs [get_ports {vec_req_valid vec_req_write vec_req_base* vec_req_stride* vec_req_wdata* vec_req_wstrb*}]
set vec_outputs [get_ports {vec_req_ready vec_rsp_valid vec_rsp_rdata*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $core_budget $vec_inputs
set_input_delay {*}$core_outside -min 0.0 $vec_inputs
set_output_delay {*}$core_outside -max $core_budget $vec_outputs
set_output_delay {*}$core_outside -min 0.0 $vec_outputs

# DMA stream on dma_clk
set dma_inputs [get_ports {dma_in_valid dma_in_data* dma_out_ready}]
set dma_outputs [get_ports {dma_in_ready dma_out_valid dma_out_data*}]
set dma_outside [at_mean_arrival dma_clk]
set_input_delay {*}$dma_outside -max $dma_budget $dma_inputs
set_input_delay {*}$dma_outside -min 0.0 $dma_inputs
set_output_delay {*}$dma_outside -max $dma_budget $dma_outputs
set_output_delay {*}$dma_outside -min 0.0 $dma_outputs

# Register ring on ring_clk
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data*}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan chains 0 to 7 on core_clk, 8 on dma_clk and 9 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set_input_delay {*}$dma_outside -max $dma_budget [get_ports {scan_in[8]}]
set_input_delay {*}$dma_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$dma_outside -max $dma_budget [get_ports {scan_out[8]}]
set_output_delay {*}$dma_outside -min 0.0 [get_ports {scan_out[8]}]

set_input_delay {*}$ring_outside -max $ring_budget [get_ports {scan_in[9]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[9]}]

# Reset inputs
# In the functional mode the resets are asserted asynchronously and released
# through a synchronizer in each domain that they reach. Bound them by the
# core period, so that a release reaches every synchronizer in one core cycle.
set reset_ports [get_ports {core_rst_n dma_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# Removal is resolved by the synchronizers, and in shift the resets stay released
set_false_path -hold -from $reset_ports

# Crossings between core_clk and dma_clk
# The clocks are asynchronous. Bound every crossing by the core period, the
# shorter one, so that the bits of a Gray pointer and the data held behind a
# handshake land within one cycle of each other.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks dma_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks dma_clk] -to [get_clocks core_clk]
# Hold has no meaning here, because each path ends at a synchronizer or at a
# register that loads held data only after a synchronized handshake.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dma_clk]
set_false_path -hold -from [get_clocks dma_clk] -to [get_clocks core_clk]

# Crossings between ring_clk and core_clk
# Handshake bits, reset releases and the register fields that the handshakes
# qualify, bounded by the core period as above.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning here, for the same reason as between core_clk and dma_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
