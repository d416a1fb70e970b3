# Vector memory, functional mode for synthesis and placement

set core_period 8.333
set dma_period 10.0
set ring_period 40.0

# Port budgets of each clock's interfaces, the scan chains included
set core_budget 3.3
set dma_budget 5.0
set ring_budget 18.0

# Hold the test controls off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] vmem_common.tcl]

# Observation flops beside the macros
# Their gate's enable is scan_mode, so they never capture in the functional
# mode, and in scan capture the tester clocks them at 25 MHz. Their capture
# paths are held to four core periods (33.3 ns), inside the tester's 40 ns,
# as in the layout flow. The sign-off's functional mode leaves this out,
# since its case analysis stops the flops' clock and no path is left.
set observe_flops [get_cells {g_bank*.u_bank.observe_q* u_dma_bridge.u_dma_fifo.u_port_*.g_macro*.u_observe.observe_q*}]
set_multicycle_path -setup 4 -to $observe_flops
set_multicycle_path -hold 3 -to $observe_flops
