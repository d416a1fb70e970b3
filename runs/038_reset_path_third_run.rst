Third layout run with the memory path reset on clock edges
===========================================================

Run 038 is the release run of commit ``7abcc9e`` from a clean clone, with
the ports gated from the reset synchronizers' own registers (run 037).
Synthesis gave 29,236 cells. Global routing left 268 congested areas over
299 tracks (run 037: 564), and the repair after routing ended in three
rounds without a reroute pass. The sign-off ended as run 037's, with only
the TopMetal2 density row open (setup +0.238 ns, hold +0.070 ns,
61.77 mW), and ``make handoff`` and ``make handoff-check`` passed.

Two project checks failed on their own machinery, so nothing of this run
is released:

- The reset fan-in check of the routed netlist traced the raw
  ``core_rst_n`` and ``dma_rst_n`` into 13 pin registers (27 violations).
  The repair had put an inverter pair (``rebuffer2455`` and its partner)
  on the ``scan_mode`` net ahead of the core reset's bypass mux, and the
  check followed ``scan_mode`` through buffers only, so it could not tell
  that the mux selects the synchronizer. It now follows inverters too
  (``cab2a30``), and this run's routed netlist passes with 4,114 registers
  and gates on the pin path.
- The scan capture check could not plant its FIFO address fault:
  ``net u_dma_bridge.u_dma_fifo.u_port_a.addr_q[3] feeds a scan input, so
  the fault would cut a chain``. The chains are stitched by location, and
  here bits 2, 3, 6 and 8 of that register each feed the next flop's scan
  input. The case now takes ``A_ADDR[4]`` (``74153b1``), and on this run's
  netlist all four faults are seen.

Run 039 repeats the run at ``74153b1``.
