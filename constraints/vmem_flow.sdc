# Vector memory, layout flow

set core_period 8.333
set dma_period 10.0
set ring_period 40.0

set core_budget 3.3
set dma_budget 5.0
set ring_budget 18.0

# Leave scan_en and scan_mode free
# The functional mode holds both at 0, which turns off the timing arcs of
# the flops' scan inputs. Left free here, the shift paths along the chains
# are timed too, so that the clock tree and hold repair see them. Setup
# on them is met easily, because shift runs at 25 MHz.

source [file join [file dirname [info script]] vmem_common.tcl]

source [file join [file dirname [info script]] vmem_observe.tcl]
