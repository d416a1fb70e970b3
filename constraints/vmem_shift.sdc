# Vector memory, scan shift

# The tester runs every clock at 25 MHz
set core_period 40.0
set dma_period 40.0
set ring_period 40.0

set core_budget 18.0
set dma_budget 18.0
set ring_budget 18.0

# Shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] vmem_common.tcl]
