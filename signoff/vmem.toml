# Vector memory sign-off

include = "signoff/vmem.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vmem.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vmem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmem_shift.sdc"]

# Scan ports in the functional mode
# The limits give the scan ports a budget only in shift. In the functional
# mode they are held to the vector port's 3.3 ns, the tightest interface
# budget, and the SDC gives chains 8 and 9 the budgets of their own clocks.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the ten chains stitched after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dma_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each domain that the reset reaches"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "dma_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset pin and holds the resets released while it shifts"

# Supply taps
# The die is taken as 1900 um by 2500 um until the floorplan fixes the
# outline. The north taps lie at 0.2, 0.5 and 0.8 of the width and the south
# taps at 0.35 and 0.65, each VSS tap 40 um east of its VDD tap.
[power]
sources.VDD = [
  ["TopMetal1", 380.0, 2500.0],
  ["TopMetal1", 950.0, 2500.0],
  ["TopMetal1", 1520.0, 2500.0],
  ["TopMetal1", 665.0, 0.0],
  ["TopMetal1", 1235.0, 0.0],
]
sources.VSS = [
  ["TopMetal1", 420.0, 2500.0],
  ["TopMetal1", 990.0, 2500.0],
  ["TopMetal1", 1560.0, 2500.0],
  ["TopMetal1", 705.0, 0.0],
  ["TopMetal1", 1275.0, 0.0],
]
