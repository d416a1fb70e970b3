# Vector memory, timing views

# Clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name dma_clk -period 10.0 [get_ports dma_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# No driving cell, uncertainty or derate
# The chip applies its own drivers, uncertainty and derates to the block's
# cell, so any set here would be counted twice.

# Leave scan_en and scan_mode free
# The model then holds the shift paths along the chains as well as the
# functional ones, so that the chip can time both modes from one view.

# Reset inputs
# The resets are asserted asynchronously and released through a
# synchronizer in each domain, within one core cycle as in the block's
# own constraints. Removal is resolved by the synchronizers.
set reset_ports [get_ports {core_rst_n dma_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 8.333 -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between the asynchronous clocks
# Every crossing ends at a synchronizer or at a register that a
# synchronized handshake qualifies. It is bounded by the core period and
# has no hold check, as in the block's own constraints.
foreach {launch capture} {core_clk dma_clk dma_clk core_clk ring_clk core_clk core_clk ring_clk} {
  set_max_delay -ignore_clock_latency 8.333 -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
