# Vector memory, functional mode for synthesis and placement

# The sign-off's functional mode leaves out the observation multicycle,
# since its case analysis stops the observation flops' clock and no path is
# left to hold; synthesis and placement take it as the layout flow does.
source [file join [file dirname [info script]] vmem_func.sdc]
source [file join [file dirname [info script]] vmem_observe.tcl]
