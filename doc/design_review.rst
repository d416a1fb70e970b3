Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan and who worked concrete cases through
it. Findings O1 to B5 come from the architecture's design review, and R1 to
R6 from the second review of the plan. Each row gives the failing case, its
severity, the change that followed, and the testbench run (``test=...``) or
flow run that covers it. The results of those runs are kept in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A status read right after BIST START (or a second GO) passes the node
       before the core has cleared DONE and returns the previous result.
     - high
     - An accepted GO or START clears the result fields and sets BUSY in the
       same ring cycle. A completion counts only with the latest command's
       toggle.
     - ``test=bist_fail`` (back-to-back START and status read, fault on the
       second run), ``test=dma``
   * - O2
     - Stride 0 takes 8 passes and 12 cycles of latency.
     - medium
     - None. Strides that are multiples of 3 replay by requirement, and the
       latency limit excludes contention. The latency ``4 + P`` is now stated.
     - ``test=replay``
   * - O3
     - One slot per bank gives 0.62 to 0.74 words per cycle of fill during
       corner turns, against 0.83.
     - medium
     - Two slots per bank. The window model gives 0.844 at worst on
       power-of-two corner turns at 8 lanes, and 1.000 at the chosen
       6 lanes.
     - ``test=workload`` (``FIGURE dma_words_per_cycle``)
   * - O4
     - Forced steals cost vector cycles where the idle bank does not move.
     - low
     - STEAL_AGE resets to 0 (never). Each bank serves its own slot, so one
       bubble serves every aged slot. DMA progress then depends on the idle
       bank moving.
     - ``test=dma`` (fixed base with STEAL_AGE 0 and 16)
   * - E1
     - A reset of one side of the dual-clock FIFO leaves the other side's
       pointer, which then delivers stale words or samples a Gray jump.
     - high
     - Each reset is synchronized into the other domain too, either clears
       both pointers, and the DMA ports and window stay off until both are
       released.
     - ``test=reset_core``, ``test=reset_dma`` (mid-fill and mid-drain, a
       transfer in the first cycle after release)
   * - E2
     - An 8-pass load already in S when BIST starts has passes in the cycles
       around the A_BIST_EN change and returns BIST data.
     - medium
     - Entry and exit empty R, A, S, D, X and the window, with one quiet
       cycle before and after A_BIST_EN changes.
     - ``test=review`` (START during a stride-0 load and during a fill,
       macro-model assertion on the quiet cycles)
   * - E3
     - FIFO port A cannot be tested from ``core_clk``, and BIST would
       overwrite a running fill.
     - high
     - A second sequencer on ``dma_clk`` tests port A after port B. START is
       refused during a job, and the DMA ports are held off while the FIFO
       is under test.
     - ``test=bist_fail`` (fault on each port of each FIFO macro),
       ``test=review`` (START during a job is refused)
   * - E4
     - A ring reset released inside a frame leaves the node out of frame
       phase, writing wrong registers.
     - high
     - Headers carry a first marker, ``ring_out_valid`` is 0 in reset, and
       words are dropped until the next header.
     - ``test=ring``, ``test=reset_ring``
   * - E5
     - A reset on one side of the ring-to-core handshake corrupts the held
       command or makes the core run it twice.
     - medium
     - Held data without reset, and a receiver leaving reset takes the
       current request as served and reports it lost.
     - ``test=reset_ring``, ``test=reset_core`` (reset during a DMA setup,
       command in the first cycle after)
   * - B1
     - The band and the FIFO macros do not fit the 1.9 mm width.
     - high
     - FIFO macros turned and stacked on the east edge, hub at mid-height,
       band width derived from its busiest cut (about 1,020 wires at
       6 lanes need 528 um, the band is 520 um).
     - placement and global route of the first full-size run (cut count,
       congestion map)
   * - B2
     - Two banks bring about 430 wires into a 90 um channel, which has 428
       tracks before straps.
     - high
     - Byte enables expanded at the macro (149 wires per bank), shared
       channels of 130 um.
     - global route of the first full-size run (overflow per channel)
   * - B3
     - The IR drop from ten point taps is 1.78% against 1.6%, mostly
       sideways spreading.
     - medium
     - TopMetal1 edge bars join every tap to every strap. The 2-D estimate
       gives 0.71%. The taps are given to sign-off as sources.
     - power grid of the first full-size run, then sign-off's IR check
   * - B4
     - A keep-out without any Metal1 to Metal3 shapes fails the density
       windows.
     - medium
     - Replaced by R6: fill is kept out of the keep-out and raised around
       it.
     - as R6
   * - B5
     - A throughput goal of 512 bits per cycle would fail a legal 6- or
       7-lane design.
     - low
     - If synthesis sets LANES below 8, the goal becomes 64 x LANES. The
       trial synthesis set 6 lanes, so the goal is 384 bits per cycle.
     - ``test=workload`` (``FIGURE vector_bits_per_cycle``)
   * - R1
     - A reset asserted between clock edges clears the registers that drive
       the SRAM pins inside the macro's hold window, so the macro may write a
       wrong row.
     - high
     - Registers that drive SRAM pins or macro clock gates are cleared by a
       reset that asserts and releases on clock edges.
     - ``test=reset_core``, ``test=reset_dma`` (reset between edges, macro
       models assert that no input changes away from a clock edge)
   * - R2
     - A ring reset alone returns the command toggle to 0, so the core
       repeats the last fill or an old completion marks a new job done.
     - high
     - The node reloads BUSY and the toggles from the core after its reset,
       refuses GO and START until then, and never repeats a command.
     - ``test=reset_ring`` (reset during a running fill)
   * - R3
     - Old words of an aborted fill are taken by the next job, and a drain
       reported done while its words sit in the FIFO is lost to a new job or
       BIST.
     - high
     - Exactly COUNT words are accepted, only during a fill job. A drain ends
       only when its last word has left ``dma_out``.
     - ``test=dma``, ``test=reset_core`` (fill aborted after 400 words)
   * - R4
     - Faults in the steering and write crossbar escape both scan and BIST,
       because their logic ends at SRAM pins.
     - medium
     - XOR trees into observation flops next to every macro, clocked only
       in test mode.
     - scan shift simulation through every chain (first full pass)
   * - R5
     - A reset of one domain during the port-A test hangs the vector port or
       lets the DMA ports run while A_BIST_EN is 1.
     - medium
     - Either reset aborts BIST in both domains and reports ABORTED. The DMA
       ports stay off until both sequencers are idle and A_BIST_EN has
       fallen with its quiet cycles.
     - ``test=reset_core``, ``test=reset_dma`` (reset during the port-A
       phase)
   * - R6
     - Metal fill in the keep-out shorts or crowds the process monitor's
       wires when the chip merges it.
     - high
     - No Metal1 to Metal3 or device-layer fill in the keep-out. The density
       windows are met with fill around it.
     - keep-out check after placement, density check on the filled GDS
       (first full pass)
