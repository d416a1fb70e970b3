Release 1.2's sources through the full flow
===========================================

Main holds release 1.2's design with its metal-only change folded into the
RTL, bench and model, and one sign-off configuration. Run 022 built commit
``8b059b9`` from a clean clone with ``make signoff SIGNOFF_ARGS=--record``,
then ``make handoff`` and ``make handoff-check``, at 8 threads (91 min in
all). The released block stays release 1.2 (commit ``c649c47``, run 020),
whose layout is release 1.1's with the change in metal; this run lays the
folded netlist out anew, so its layout and figures are its own.

Two earlier tries of the same run stopped and led to fixes:

- The routed repair stopped with ODB-0440: an observation fold's output
  net took a name that an earlier stage's fold had left behind. The folds
  now skip every taken name (commit ``be1e81d``).
- The sign-off's electrical check then failed on one pin: bank 5's
  A_DIN[16] at 0.3895 ns against the fast corner's 0.38 ns slew limit.
  Each repair round's routing pushed one or two new macro pins over it,
  and three rounds ended with one left; five rounds end clean after four
  (commit ``63ad074``, slack +0.545 ns and hold +0.048 ns by
  ``signoff run --only slack,electrical``).
- ``make handoff-check`` then failed its pin match: the floorplan's
  place_pins had moved 1,025 of the 1,044 pins, because it places them from
  the netlist. The floorplan now places each signal pin at release 1.2's
  shape, from ``flow/pins.tcl``, which ``scripts/pin_placement.py``
  generates from release 1.2's abstract (commit ``8b059b9``); a floorplan
  with it matched all 1,042 signal pin shapes.

.. code-block:: text

   SIGNOFF OPEN vmem (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: power_mw=86.041 setup_slack_ns=0.34713 hold_slack_ns=0.034189 synth_cells=30439
   check physical: FAIL (route_overflow)   1421 congested areas, 1946 tracks over capacity
   scan-check: PASS   scan-capture: PASS   xcheck: PASS   bist-netlist: PASS

.. list-table:: Release 1.2 (run 020) and its sources laid out anew (run 022)
   :header-rows: 1

   * - Item
     - Run 020
     - Run 022
   * - global route over the adjusted capacity
     - 448 areas, 560 tracks
     - 1,421 areas, 1,946 tracks
   * - setup, slow corner
     - +0.407 ns
     - +0.347 ns
   * - hold
     - +0.064 ns
     - +0.034 ns
   * - power, sign-off workload, slow corner
     - 83.39 mW
     - 86.04 mW
   * - placed cells without fill and decap
     - 41,819
     - 42,665
   * - repair buffers
     - 10,242
     - 10,998, and 867 hold buffers

The netlists differ only by the change (ID version bit and STEAL_AGE
reset), yet global routing overflowed on three times as many areas. Run
021's trials of release 2.0 were compared with run 020's 448 areas, a
single layout of release 1.1's netlist; this run shows that the figure
moves by about a thousand areas with small changes of the netlist, so a
fair comparison of two architectures needs several layouts of each. None
was made. The folded netlist laid out at 4 threads as well as at 8 gave
the same 1,674 areas (before the pins were fixed), so the thread count is
not a source of the spread.

Worst sign-off paths of release 1.2 (its own sign-off of the layout that
``make reference-views`` rebuilds at ``c649c47``), and of run 022:

.. list-table:: Worst setup and hold path of each mode and corner, release 1.2 (rebuilt at ``c649c47``, with run 020's slack) and run 022 (ns, cells on the data path)
   :header-rows: 1

   * - Mode, corner, check
     - Release 1.2
     - Run 022
   * - func, slow, setup
     - +0.407, ``u_dma_bridge.push_bank_q[3]$_DFFE_PN0P_`` to ``u_dma_bridge.u_dma_fifo.u_port_b.din_q[44]$_DFFE_PP_``, 16 cells
     - +0.347, ``g_lane[3].u_agu.lane_bank[5]$_SDFF_PP0_`` to ``u_dma_bridge.u_window.offer_q[5]$_SDFF_PP0_``, 22 cells
   * - func, slow, hold
     - +0.243, ``u_dma_bridge.u_dma_fifo.u_port_a.din_q[28]$_DFFE_PP_`` to ``u_dma_bridge.u_dma_fifo.u_sram_low.u_macro``, 4 cells
     - +0.210, ``g_bank[8].u_bank.read_done$_DFF_PN0_`` to ``g_bank[8].u_bank.dout_q[31]$_DFF_P_``, 2 cells
   * - func, fast, setup
     - +3.326, ``vec_req_stride[7]`` to ``u_request.vec_req_ready$_DFF_PN0_``, 16 cells
     - +3.321, ``vec_req_stride[7]`` to ``u_request.steal_owed$_DFF_PN0_``, 16 cells
   * - func, fast, hold
     - +0.064, ``u_dma_bridge.u_dma_fifo.u_port_a.din_q[44]$_DFFE_PP_`` to ``u_dma_bridge.u_dma_fifo.u_sram_high.u_macro``, 2 cells
     - +0.034, ``u_dma_bridge.u_dma_fifo.u_port_a.din_q[38]$_DFFE_PP_`` to ``u_dma_bridge.u_dma_fifo.u_sram_high.u_macro``, 3 cells
   * - shift, slow, setup
     - +16.221, ``ring_in_valid`` to ``u_ring.ring_out_data[10]$_DFF_PN0_``, 12 cells
     - +16.520, ``ring_in_first`` to ``u_ring.data_hold[8]$_DFFE_PN0P_``, 15 cells
   * - shift, slow, hold
     - +0.243, ``u_dma_bridge.u_dma_fifo.u_port_a.din_q[28]$_DFFE_PP_`` to ``u_dma_bridge.u_dma_fifo.u_sram_low.u_macro``, 4 cells
     - +0.210, ``g_bank[8].u_bank.read_done$_DFF_PN0_`` to ``g_bank[8].u_bank.dout_q[31]$_DFF_P_``, 2 cells
   * - shift, fast, setup
     - +19.776, ``ring_in_valid`` to ``u_ring.ring_out_data[10]$_DFF_PN0_``, 12 cells
     - +19.850, ``ring_in_first`` to ``u_ring.data_hold[8]$_DFFE_PN0P_``, 15 cells
   * - shift, fast, hold
     - +0.064, ``u_dma_bridge.u_dma_fifo.u_port_a.din_q[44]$_DFFE_PP_`` to ``u_dma_bridge.u_dma_fifo.u_sram_high.u_macro``, 2 cells
     - +0.034, ``u_dma_bridge.u_dma_fifo.u_port_a.din_q[38]$_DFFE_PP_`` to ``u_dma_bridge.u_dma_fifo.u_sram_high.u_macro``, 3 cells


The sign-off's only open check is DRC, on TopMetal2 density, as for every
release. Of the project's checks, only the physical check misses, on
route_overflow. Run 022 is worse than release 1.2 on setup slack (+0.347
against +0.407 ns), hold (+0.034 against +0.064 ns) and power (86.04
against 83.39 mW), all within their limits; release 1.2 stays the block
to integrate.
