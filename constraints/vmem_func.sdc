# Vector memory, functional mode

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
