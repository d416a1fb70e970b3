# Observation flops beside the macros

# Their gate's enable is scan_mode, so they never capture in the functional
# mode, and in scan capture the tester clocks them at 25 MHz. Their capture
# paths are held to four core periods (33.3 ns), inside the tester's 40 ns.
set observe_flops [get_cells {g_bank*.u_bank.observe_q* u_dma_bridge.u_dma_fifo.u_port_*.g_macro*.u_observe.observe_q*}]
set_multicycle_path -setup 4 -to $observe_flops
set_multicycle_path -hold 3 -to $observe_flops
