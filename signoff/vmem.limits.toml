# Vector memory: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 30,000 placed cells; this is the ceiling
cells = 60000

[limits]
# 2% per rail at 1.25 times the workload's power, and static drop is linear in current
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[decks]
density = true

[power]
corner = "slow_1p08V_125C"
# Five taps per rail from the chip's TopMetal2 straps, at the positions of the frozen outline
sources.VDD = [
  ["TopMetal1", 373.44, 2510.04],
  ["TopMetal1", 933.60, 2510.04],
  ["TopMetal1", 1493.76, 2510.04],
  ["TopMetal1", 653.52, 15.0],
  ["TopMetal1", 1213.68, 15.0],
]
sources.VSS = [
  ["TopMetal1", 413.44, 2485.04],
  ["TopMetal1", 973.60, 2485.04],
  ["TopMetal1", 1533.76, 2485.04],
  ["TopMetal1", 693.52, 40.0],
  ["TopMetal1", 1253.68, 40.0],
]

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["dma_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Scan shift runs every clock at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Port budgets in the functional mode
[[timing.port]]
name = ["vec_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Tester budgets in scan shift, as for the ring at the same 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# One vector of 6 lanes of 64 bits per core cycle, from the workload run's line 'FIGURE vector_bits_per_cycle N'
[[goal]]
figure = "bench_vector_bits_per_cycle"
min = 384

# Load latency without contention, from 'FIGURE load_latency_cycles N' (the largest seen)
[[goal]]
figure = "bench_load_latency_cycles"
max = 6

# Outline frozen at 48% starting utilization: die 1867.20 um x 2525.04 um
[[goal]]
figure = "die_area_um2"
min = 4714000
max = 4715500
