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

# SRAM macros, simulated by the bench's models with fault injection
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/vmem_tb_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/vmem_tb_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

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

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage", "u_dma_reset.second_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "a domain's reset also clears the alive synchronizers of the domains it talks to (core into ring, ring into core, dma into core), and the core reset clears the ring's copies of the core's busy and finished levels, so that these carry a running job across a ring reset. Each chain releases on its own clock while its input still holds the reset value"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_dma_bridge.u_dma_fifo.u_port_a.gray_q", "u_dma_bridge.u_dma_fifo.u_port_b.gray_q"]
reason = "FIFO pointers in Gray code, each through a two-flop synchronizer on the other port's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.dma_request", "u_ring.bist_request", "u_ring.u_ring_core.dma_served", "u_ring.u_ring_core.dma_active", "u_ring.u_ring_core.dma_finished", "u_ring.u_ring_core.bist_served", "u_ring.u_ring_core.bist_active", "u_ring.u_ring_core.bist_finished", "u_dma_bridge.request_q", "u_dma_bridge.u_link.ack_q", "u_dma_bridge.u_link.done_q", "u_mbist.port_a_request", "u_mbist.test_level", "u_mbist.u_port_a.acknowledge", "u_mbist.u_port_a.fifo_test_dma"]
reason = "request toggles, acknowledges and status levels of the ring, DMA and BIST handshakes, one bit each through a two-flop synchronizer. The ring node reloads its DMA and BIST request toggles from the core's served levels after a ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.dma_dir", "u_ring.dma_start", "u_ring.dma_stride", "u_ring.dma_count", "u_ring.dma_steal_age"]
reason = "DMA job fields are loaded on an accepted go and held until the next, and core_clk uses them only after the go's request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_dma_bridge.job_count_q", "u_dma_bridge.job_drain_q"]
reason = "job count and direction are held on core_clk for the whole job, and dma_clk reads them only after the job request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ring_core.dma_result_tag", "u_ring.u_ring_core.dma_result_aborted", "u_ring.u_ring_core.dma_result_words", "u_ring.u_ring_core.bist_result_tag", "u_ring.u_ring_core.bist_result_pass", "u_ring.u_ring_core.bist_result_aborted", "u_ring.u_ring_core.bist_result_map", "u_ring.u_ring_core.bist_result_macro", "u_ring.u_ring_core.bist_result_row", "u_ring.u_ring_core.bist_result_valid"]
reason = "DMA and BIST results are held on core_clk from a completion, and ring_clk takes them only after the finished toggle has passed its synchronizer, or, for a job that was running at a ring reset, after the fall of the busy level that follows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.u_port_a.result_fail", "u_mbist.u_port_a.result_first_valid", "u_mbist.u_port_a.result_first_high", "u_mbist.u_port_a.result_first_row"]
reason = "port A results are held on dma_clk once its sequencer ends, and core_clk takes them only after the acknowledge has passed its synchronizer"

# The kit's extra DRC rules run on one core and take over an hour on this
# die. Above 10,000 cells the release run leaves them out as well, so every
# run here uses the main rules and the density rules alone.
[decks]
extra_rules = false
