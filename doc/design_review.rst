Design review
=============

Findings O1 to B5 come from the architecture's design review, and R1 to R6
from a second review of the plan. Both reviews worked concrete cases through
the requirements and the plan, and neither ran anything. C1 to C5 were found
later, in the sign-off runs and the project's own checks on the layout, and
D1 to D6 in a review of release 1.0's hand-off views and cell count, and E1
to E7 in a review of release 1.1 and in the metal-only change of release
1.2. F1 to F4 come from a review of release 2.0's plan, which worked
stores and loads on one row in consecutive cycles, a fill slot and a load
on one bank in one cycle, a forced steal at its bound during a replay,
hold at the new input registers, BIST entry and exit, scan and clock
gating, and each reset alone in mid-traffic, and found the faults below
in the timing and floorplan parts only. Release 2.0's design was not kept
(run 021), so these rows are closed with it. P1 to P5 come from a review of
release 1.3's plan (the designed core clock, the new clock gates and the
quiet bank pins), which worked hold and the macro clock lead with the new
tree, scan shift through every gate, gated registers written in the first
cycle after each reset, a store and a load to one row in consecutive
cycles, a fill and a load on one bank in one cycle, BIST through all
eleven macros, and the block's insertion delay at the chip. Q1 to Q5 come
from a review of release 1.4's plan (the core tree's spacing and leaves, and
the macros held idle in scan mode), which worked hold at the fast corner at
the macro inputs and DOUT registers, the macro clock lead at both corners,
every gate copy's enables, scan shift through every gate and the first
capture cycle at a bank and a FIFO macro, BIST after a scan test and after
each reset alone, a gated register written in the first cycle after each
reset, and the block's new insertion delay at the chip. Each row gives the
failing case, its severity, the change that followed, and what covers it
now: a testbench run (``test=...`` with the task or check inside it), a
netlist check (``make scan-check``, ``make xcheck``, ``make bist-netlist``),
a project script, or a flow run recorded in runs/. Where nothing covers a
finding yet, the row says so.

Every bench run named here passes in the four-state simulator
(``make sim``). The macro models assert the macros' own rules
in every run (see the plan, section Testbench runs).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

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
     - ``test=bist_banks``, "START and status read back to back, fault on
       the second run". ``test=dma``, "GO and status read back to back",
       for a fill and a drain.
   * - O2
     - Stride 0 takes 8 passes and 12 cycles of latency.
     - medium
     - None. Strides that are multiples of 3 replay by requirement, and the
       latency limit excludes contention. The latency ``4 + P`` is now stated.
     - ``test=replay``, 15 strides from 0 to 8190 with the accept gap of
       ``P`` cycles, and the response check of every run, which holds each
       load to ``4 + P``.
   * - O3
     - One slot per bank gives 0.62 to 0.74 words per cycle of fill during
       corner turns, against 0.83.
     - medium
     - Two slots per bank. The window model gives 1.000 at the chosen
       6 lanes. At 8 lanes with STEAL_AGE 0 it gives 0.820 at worst on
       power-of-two corner turns, so STEAL_AGE must be set at 8 lanes.
     - ``test=workload``, ``FIGURE dma_words_per_cycle`` 0.834, which fails
       below 0.83. The 8-lane case rests on scripts/window_model.py alone.
   * - O4
     - Forced steals cost vector cycles where the idle bank does not move.
     - low
     - STEAL_AGE resets to 0 (never) in releases 1.0 and 1.1, and to 16 in
       release 1.2. Each bank serves its own slot, so one bubble serves every
       aged slot. With STEAL_AGE 0, DMA progress depends on the idle bank
       moving.
     - ``test=steal``. With STEAL_AGE 0, 1,500 loads at one base take 1,500
       cycles and no DMA word is written (``FIGURE steal_off_dma_writes``
       0). With STEAL_AGE 16 the fill completes with 45 bubbles, at most two
       in a row.
   * - E1
     - A reset of one side of the dual-clock FIFO leaves the other side's
       pointer, which then delivers stale words or samples a Gray jump.
     - high
     - Each reset is synchronized into the other domain too, either clears
       both pointers, and the DMA ports and window stay off until both are
       released.
     - ``test=resets``, core and dma reset each alone in mid-fill, in
       mid-drain with the FIFO full and in mid-drain with words flowing,
       while fill words are offered throughout. The status must show
       ABORTED with WORDS 0, no word may move outside a job or during a
       reset, and the next job's data are checked.
   * - E2
     - An 8-pass load already in S when BIST starts has passes in the cycles
       around the A_BIST_EN change and returns BIST data.
     - medium
     - Entry and exit empty R, A, S, D, X and the window, with one quiet
       cycle before and after A_BIST_EN changes.
     - ``test=bist_fifo``, "BIST start during stride-0 loads". Every load
       must return correct data, no request may be accepted while a macro
       is in BIST, and the macro models flag an access in the cycle before
       or after an A_BIST_EN change. START during a fill is refused, so
       that case cannot arise.
   * - E3
     - FIFO port A cannot be tested from ``core_clk``, and BIST would
       overwrite a running fill.
     - high
     - A second sequencer on ``dma_clk`` tests port A after port B. START is
       refused during a job, and the DMA ports are held off while the FIFO
       is under test.
     - ``test=bist_fifo``, a fault on each port of each FIFO macro, and
       START refused during a fill with GO refused during BIST.
       ``test=dma``, START refused during a held drain. Each finished run
       must enable every macro port once with 10,240 accesses.
   * - E4
     - A ring reset released inside a frame leaves the node out of frame
       phase, writing wrong registers.
     - high
     - Headers carry a first marker, ``ring_out_valid`` is 0 in reset, and
       words are dropped until the next header.
     - ``test=ring``, "ring reset released inside a frame" (cut after the
       header and after the first data word, then the cut frame's words
       with a header-shaped word), and the ring monitor of every run, which
       fails on a word passed before the first header.
   * - E5
     - A reset on one side of the ring-to-core handshake corrupts the held
       command or makes the core run it twice.
     - medium
     - Held data without reset, and a receiver leaving reset takes the
       current request as served and reports it lost.
     - ``test=resets``, a ring reset 1 to 41 ns after the GO frame at 21
       offsets (the job runs once or is lost, never twice), and a core
       reset just after the GO frame followed by a new fill.
   * - B1
     - The band and the FIFO macros do not fit the 1.9 mm width.
     - high
     - FIFO macros turned and stacked on the east edge, hub at mid-height,
       band width derived from its busiest cut (about 1,020 wires at
       6 lanes need 528 um, the band is 520 um).
     - Global routing of runs 004 and 006 at 6 lanes. The overflow that
       remains lies in the channels, not in the band, and detailed routing
       closes with no violations. The band's cut was not counted on the
       routed design.
   * - B2
     - Two banks bring about 430 wires into a 90 um channel, which has 428
       tracks before straps.
     - high
     - Byte enables expanded at the macro (149 wires per bank), shared
       channels of 130 um.
     - Still open. Global routing overflows its adjusted capacity. Run 004
       left 705 edges, almost all in channel 3, and run 006 left 2,364 in
       channels 1 to 3. In run 008 the 1,791 areas lie at the band's east
       edge at mid-height, every edge still has free tracks, and detailed
       routing closed with no marker.
   * - B3
     - The IR drop from ten point taps is 1.78% against 1.6%, mostly
       sideways spreading.
     - medium
     - TopMetal1 edge bars join every tap to every strap. The 2-D estimate
       gives 0.71%. The taps are given to sign-off as sources.
     - Fixed. The sign-off's IR check of run 008, with the ten taps as
       sources, reads 0.83% on VDD and 0.67% on VSS.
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
     - ``test=workload``, ``FIGURE vector_bits_per_cycle`` 384.0, held to
       the specification's goal of 384.
   * - R1
     - A reset asserted between clock edges clears the registers that drive
       the SRAM pins inside the macro's hold window, so the macro may write a
       wrong row.
     - high
     - Every register on the path to the SRAM pins, which drives SRAM pins,
       macro clock gates or the gates of such registers, or leads to them
       on its own clock, is cleared by a reset that asserts and releases on
       clock edges. Only ``pass_valid`` samples the port's gated transfer.
     - Fixed. ``make reset-fanin`` (in CI) and ``make reset-fanin-final``
       check the synthesized and the routed netlist for an asynchronously
       reset register or raw reset on that path, and for a reset source
       that two registers of one clock sample, and fail on their two bad
       cases. ``test=resets`` and ``test=bist_fifo`` assert core and dma
       reset 0.2 ns after a clock edge, and the macro models fail on any
       input change within 1.05 ns after an enabled edge. A two-state
       simulation has no setup window, so only the structural check covers
       a reset at the edge itself.
   * - R2
     - A ring reset alone returns the command toggle to 0, so the core
       repeats the last fill or an old completion marks a new job done.
     - high
     - The node reloads BUSY and the toggles from the core after its reset,
       refuses GO and START until then, and never repeats a command.
     - Fixed. ``test=resets``, a ring reset during a fill (BUSY stays 1, a
       GO is refused, the job ends with DONE) and after a finished fill, and the
       21 offsets of E5. ``test=dma`` and ``test=bist_banks``, a ring reset
       after a finished fill, drain and BIST run must start nothing.
       ``test=bist_banks``, a ring reset during BIST.
   * - R3
     - Old words of an aborted fill are taken by the next job, and a drain
       reported done while its words sit in the FIFO is lost to a new job or
       BIST.
     - high
     - Exactly COUNT words are accepted, only during a fill job. A drain ends
       only when its last word has left ``dma_out``.
     - Fixed. ``test=dma``, words offered outside every job, a drain held by
       ``dma_out_ready`` low, and a 300-word drain that fits in the FIFO,
       during which START and a second GO are refused. ``test=resets``, a
       core reset after 600 words of a 1,500-word fill.
   * - R4
     - Faults in the steering and write crossbar escape both scan and BIST,
       because their logic ends at SRAM pins.
     - medium
     - XOR trees into observation flops next to every macro, clocked only
       in test mode.
     - Fixed. ``make scan-capture`` plants single faults in copies of the
       routed netlist, and every planted fault is captured: bank 5 data and
       mask, the FIFO address pin net behind its hold delay cell, and the
       FIFO data input. The flow moves the observation gates' inputs onto
       the macro pin nets and folds every further branch of a split pin net
       into the parity (C2). ``make pin-observation`` finds every one of
       the 1,397 driven macro input pin nets reaching a scan flop (run 016).
       The 128 tied FIFO mask pins are not tested (C2).
   * - R5
     - A reset of one domain during the port-A test hangs the vector port or
       lets the DMA ports run while A_BIST_EN is 1.
     - medium
     - Either reset aborts BIST in both domains and reports ABORTED. The DMA
       ports stay off until both sequencers are idle and A_BIST_EN has
       fallen with its quiet cycles.
     - Fixed. ``test=bist_fifo``, dma reset during the bank phase and during
       port A, core reset during port A, and START while dma reset is held.
       Each must end ABORTED without PASS, with no macro left in BIST and
       the vector port open within 20 cycles.
   * - R6
     - Metal fill in the keep-out shorts or crowds the process monitor's
       wires when the chip merges it.
     - high
     - No Metal1 to Metal3 or device-layer fill in the keep-out. The density
       windows are met with fill around it.
     - Fixed. The finishing stage stops on any Metal1 to Metal3 fill shape
       in the keep-out, and no device-layer fill is placed anywhere.
       scripts/check_floorplan.py checks rows, cells, Metal1 to Metal3
       wires and blockages there. The sign-off's DRC of run 008 still finds
       Metal2 (31.75%) and Metal3 (33.90%) under the global minimum of 35%,
       so the fill outside the keep-out must be denser.
   * - C1
     - Global routing overflows at the west mouths of channels 2 and 3,
       which carry 421 and 452 nets where a shared channel was sized for
       about 308.
     - low
     - Traced by signal class (run 014): 51 and 79 extra write data terms,
       because the crossbar's last gates merge the DMA slot term and sit
       inside the channels, and 62 and 52 DMA bus nets, because the DMA
       window sits in the band. Moving the window east or holding the
       crossbar in the band lost 1.8 to 2.9 ns or flooded the band, and
       channel heights from the counts made it worse (run 013). The slot
       select would have to be a stage of its own in the RTL, which is
       frozen. Not fixed.
     - Open. The physical check fails on the overflow (run 016: 518 areas,
       626 tracks). Every such edge keeps free tracks, and detailed routing
       closes with 0 violations.
   * - C2
     - A pin net that repair split into branches is observed on one branch
       only, and the 128 FIFO mask pins are tied, so faults on the macro
       inputs escape scan and BIST (96 of 1,397 nets in run 012).
     - medium
     - Each further branch is folded into its tap's parity as a constant
       term, and a branch of eight pins first gets a copy of its driver
       (the plan, section Test). The tied mask pins stay untested, and the
       plan lists them as faults that no test reaches.
     - ``make pin-observation``: 0 of 1,397 driven pin nets unobserved,
       128 tied (run 016). ``make scan-capture`` and equivalence pass on
       the same netlist.
   * - C3
     - Bank 0's macro was clocked after its DOUT registers in runs 009 and
       012 (-0.036 ns at the slow corner), against the plan's lead.
     - low
     - The clock report timed one corner's clock nets without wires. Read
       back from its own extraction, run 012's bank 0 led by 0.067 and
       0.003 ns. The tree builder leaves each macro's lead to chance, so the clock
       tree step moves every macro gate up to one buffer below its DOUT
       gate's level.
     - ``make clock-report`` on run 016: every bank leads, 0.283 to
       0.398 ns at the slow corner and 0.105 to 0.130 ns at the fast one.
   * - C4
     - The plan gave no latest cycle for a DMA slot's offer or for the
       window to take a fill word, so the bench could not catch a late offer
       (a drain slot offered 3 cycles late passed) and would fail a legal
       late take.
     - medium
     - The plan now gives the take and offer cycles of every word (section
       Forced steal), from the window's registers, and the reference model
       and bench follow them exactly.
     - ``test=traces``: probes that offer drain slots 3 cycles late, take
       fill words late or steal early each fail, and the RTL passes.
   * - C5
     - The kit's extra DRC rules had never run on the block.
     - low
     - Run once on a filled GDS, with the main and density rules, as
       the release run leaves them out above 10,000 cells.
     - 862 rules on the filled GDS of runs 012 and 016 (about an hour
       each): no marker beyond TopMetal2 density (TM2.c), the chip's layer.
   * - D1
     - The hand-off's SDC views held the common constraints pasted in, with
       the source of the sign-off installation's arrival procedure and its
       calls, so a chip's timer without that installation stopped on them.
       The view check looked only for a source of the project's own files.
     - high
     - Each corner's hand-off session writes one view for each mode with
       the mean clock arrivals as numbers. The check reads every view in
       a plain timer session in a scratch folder and fails on any source,
       unknown command, warning on a name or outside path.
     - ``make handoff-check`` (run 019): six views read clean; the planted
       pasted view and a view naming a missing port fail.
   * - D2
     - The overflow miss was listed as ``physical:route/overflow``, the
       sign-off's key form, though it is the project's own check.
     - low
     - The key is ``route_overflow`` in ``signoff/pending``, the physical
       check and the documents.
     - ``signoff run --only lock`` passes; the physical check prints
       ``route_overflow`` (run 019).
   * - D3
     - 11,663 of run 016's 42,521 placed cells were repair buffers, 1,010
       of them behind tie cells and 1,299 on scan_en, which is not timed.
     - medium
     - A tie cell for every eight constant pins and a scan enable tree by
       place after global placement; clock trees built without skew on
       purpose, for power. The rest serves the fanout limit and the long
       wires; fourteen trials found no other cut, and the targets of
       37,000 cells and 5,831 buffers are missed.
     - ``make cell-census`` (runs 017 and 019): 41,819 cells,
       10,242 repair buffers; workload power 83.4 mW against
       84.3.
   * - D4
     - The timing models were compared with the block on 19 of 1,036
       signal ports, at one input slew and load.
     - medium
     - Every signal port, setup and hold, each corner in its own session,
       at the limits' driver and load and at a weak point, clock ports
       undriven as in the chip.
     - ``make handoff-check`` (run 019): 4,160 comparisons per corner; every port within 5 ps but scan_out[2] and vec_rsp_rdata[11] at the weak point, slow setup (5.60 and 5.28 ps, pessimistic); the planted model fault and missing port fail.
   * - D5
     - No router had read the abstract.
     - medium
     - A test top with the kit's technology LEF routes a net to every
       signal pin with the detailed router, and 16 nets across the
       keep-out on Metal1 to Metal3, on a bad copy first.
     - ``make handoff-check`` (run 019): 1,042 of 1,042 pins reached, 16 of 16 keep-out nets on Metal1 to Metal3, 0 violations; the bad copy misses the moved pin and the blocked keep-out nets.
   * - D6
     - The sign-off times each output against one register of the block
       and credits the clock path that it shares with the launching
       register, up to 135 ps on run 016, which the chip's own register
       does not share.
     - low
     - None in the block's constraints, whose budget the sign-off defines
       from the mean arrival. The constraint views for the chip leave the
       credit out, and the integration notes say so.
     - ``make handoff-check`` times the block with each view against its
       own constraints (run 019).
   * - E1
     - With STEAL_AGE 0 after reset, a DMA job started before software
       writes STEAL_AGE waits without bound behind loads that keep its bank
       busy (stride 9 puts all six lanes in one bank, and their replays hit
       it in every cycle).
     - medium
     - Release 1.2 resets STEAL_AGE to 16, as a metal-only change of
       release 1.1 from the spare cells: bit 4 of the register is stored
       inverted by a spare inverter at D and one at Q.
     - ``test=steal_default`` (the bench now holds release 1.2's runs);
       run 020's failing run on release 1.1's RTL (word 0 served 4,806
       cycles after its offer, bound 24), made at ``c649c47`` by
       ``make eco-bench-bad``.
   * - E2
     - Release 1.1's timing models missed the 5 ps tolerance on
       ``scan_out[2]`` and ``vec_rsp_rdata[11]``, cause not traced.
     - low
     - The model writer thins each output's delay tables and raises the
       whole late table by the largest shortfall at the dropped points (5.9
       ps on ``scan_out[2]``). Each corner session now rebuilds the output
       tables from its own flat timing at every index point. The check
       splits output misses into their shares.
     - ``make handoff-check`` with a planted raised late table; see the
       integration notes, section Timing models.
   * - E3
     - The plan's section IR estimate said that the sign-off's drop
       analysis had not run on a routed design.
     - low
     - The section gives the measured drop of runs 016 and 019 beside the
       estimate.
     - The plan, section IR estimate.
   * - E4
     - Run 019's sign-off read a final DEF that a later census rebuilt, so
       no byte comparison with the signed-off database was possible.
     - low
     - The release 1.2 run rebuilds release 1.1 from its frozen files and
       signs it off again.
     - Run 020: final DEF and netlist equal to run 019's, cell census and
       figures compared in the run record.
   * - E5
     - A register that resets to 1 in a two-state simulator never takes its
       reset when the reset is held from time 0 and its clock is gated off
       during reset: the ring's setup registers read 0.
     - low
     - The patched bench releases the ring reset for two ring edges at
       power-up and asserts it again, so that the reset has an edge. The
       four-state runs passed without it.
     - The sign-off's bench (``make ci``), in Verilator.
   * - E6
     - A metal-only change could move a cell or touch a base layer without
       any check failing.
     - medium
     - The change script compares every cell's master, place and
       orientation before and after and stops on any difference; the
       sign-off's frozen check compares the placement, pins, outline, base
       layers and clock tree with release 1.1's DEF; a GDS XOR lists the
       layers that differ and fails on any base layer.
     - ``make metal-eco-masks`` (bad copy with one cell moved fails on
       Activ, GatPoly, Cont and pSD in run 020, as ``make eco-masks``);
       sign-off ``frozen`` in release 1.2's configuration at ``c649c47``.
   * - E7
     - The changed netlist could differ from the patched RTL elsewhere than
       in the changed registers.
     - medium
     - The changed netlist is proved equal to the patched RTL, after the
       released netlist has failed against it, and compared register by
       register with the patched synthesis by random simulation.
     - Run 020, at ``c649c47``: ``make eco-equiv``, ``make
       eco-cones-check``, sign-off ``equiv`` and ``rtl``. The sources now
       hold the change, so ``make equiv`` covers it on every build.
   * - F1
     - One delay cell behind each new input register does not meet the
       macros' hold at the fast corner where a bank's clock lead is small
       (0.041 + 0.15 + 0.24 = 0.43 ns against 0.48 + 0.05), and the macro clock's
       advance over the input registers was not designed.
     - high
     - The plan counts one to two cells a register output (760 to 1,500)
       and leaves their sizing to the flow's hold repair at both corners.
       Sign-off's hold at every corner decides.
     - Run 021: trial A needed 1,628 hold buffers at global route against
       release 1.2's 683. Not signed off, since the design was not kept.
   * - F2
     - The delay cells cost a quarter of the 5,831 repair-buffer target,
       and the lane term still crosses about 2 mm from the band, which
       buffers for slew: the target can be missed.
     - high
     - The plan gives the expected count and the target. The census of
       each trial is recorded, and a missed target is listed with its
       cause.
     - Run 021 (trial A's census). The design was not kept.
   * - F3
     - The input register's multiplexer has the same AND-OR shape as
       release 1.2's pin logic, so synthesis could again merge the slot term
       into the crossbar's last gates and pull them into the channels.
     - medium
     - The write crossbar is a kept hierarchy that carries lane terms only;
       the slot term meets them at the bank's input register.
     - ``scripts/channel_cuts.py --placed --groups`` in run 021: no
       partial write terms crossed the mouths in trials G and later.
   * - F4
     - Figures disagreed (fast hold, flop counts, where the bank-use bits
       cross), and "decides a slot's grant in that cycle" read as freeing
       a slot a cycle early, which would move port B's reads and fail
       ``test=traces``.
     - low
     - One figure each in the plan; the window advances only on the
       registered bank-use bits of the pass at the pins.
     - ``test=traces`` and every other bench run passed on release 2.0's
       RTL (commit ``0f174dd``), which main no longer holds (run 021).
   * - P1
     - A gate whose enable is "BIST running or being started" blocks the
       edges on which the synchronous clear returns the BIST bus to idle: a
       ``dma_rst_n`` in the middle of port A's march drops "running" at
       once, the gate closes, and A_BIST_EN, MEN and WEN stay at their
       last values, so ``dma_in_ready`` never returns. A gate enable built
       from an unreset register is unknown after power-up.
     - high
     - Every gate over synchronously cleared registers takes the clear into
       its enable, the BIST bus registers at the macro pins stay ungated,
       and every gate enable comes from reset registers and ports (plan,
       section Power).
     - ``test=bist_fifo``, ``test=bist_banks`` and ``test=resets`` on the RTL
       and the routed netlist, and ``make xcheck`` (four-state reset) on
       the netlist: all pass in run 028.
   * - P2
     - Zero on DIN and the mask outside writes does not quiet them: with
       0.36 writes and 0.29 idle a cycle, DIN falls from 0.46 to 0.30
       toggles a pin and cycle but the mask rises from 0.41 to 0.46, and in
       a corner turn, where loads and stores alternate, both flip at every
       boundary (24% more switching), which would miss 75 mW. The plan's
       6.4 accesses a cycle disagreed with the fill rate of 0.83.
     - medium
     - Each bank keeps its last write's source and selects it outside
       writes, and the mask is all ones outside a write; the access figures
       are the window's measured 6.0 lane accesses and 0.84 fill writes a
       cycle (plan, section Power).
     - ``make access-count``: mask toggles outside writes fell from 14.8
       to 0 a cycle and DIN's from 15.1 to 4.5; the sign-off's power figure
       of run 028, 65.62 mW.
   * - P3
     - Every bank's macro gate has ``scan_en`` on its test input and the
       FIFO macros' clocks are not gated, so all eleven macros are clocked
       in scan shift with MEN, WEN and BIST_EN driven from shifting flops,
       which can break the macros' rule of no access next to a BIST_EN
       change and writes rows at random.
     - medium
     - Not changed in release 1.3. In release 1.4 each bank's macro gate
       takes ``scan_mode`` low into its enable with its test input tied
       low, and each port of each FIFO macro has a gate with the same rule,
       so no macro is clocked while ``scan_mode`` is 1 (plan, section
       Test). Leaving scan test is row Q3.
     - Closed in release 1.4. ``make scan-check`` watches every macro port
       in the shift simulation of the routed netlist and fails on a clock
       edge with the port's enable at 1 or unknown, or a BIST_EN change
       within a shift period of one. Release 1.3's netlist fails it (429 to
       1,023 accesses per port); run 035's passes with 0 on all 13 ports,
       and scan capture still sees every planted fault (128 patterns).
   * - P4
     - The lower insertion delay moves the block's registers against a chip
       tree balanced to release 1.2 (0.27 ns at the slow corner on the
       target, more than the setup uncertainty), and a single tap makes
       the south-east sinks' route longer than from the pin.
     - medium
     - The chip's tree must be balanced again to release 1.3's arrivals,
       which the views carry and the integration notes list as earliest,
       mean and latest arrival per clock and corner. The tap and the tree
       below it are judged by the clock report at the clock tree stage.
     - Integration notes, section Clocks, with each clock's earliest, mean
       and latest arrival per corner from run 028.
   * - P5
     - Hanging the macro gate one buffer below the DOUT gate's level leaves
       the same two cells on both branches, so the macro's advance depends on loads
       alone and its sign is not certain (release 1.2's fastest lead was
       0.041 ns, run 022 had -0.052 ns at bank 5).
     - low
     - The clock report fails a routed layout with any bank leading by less
       than 0.02 ns at either corner.
     - ``make clock-report``, which fails its bad case (a lead of -2.08 ns)
       and passes run 028 (0.068 ns or more at the fast corner).
   * - Q1
     - The new FIFO port gates put each FIFO macro's clock behind a gate, as
       its DOUT registers already are, but the tree step's lead rule and the
       clock report covered the banks only. At the tree stage the high
       macro's port B trailed its DOUT registers by 37 ps slow and 28 ps
       fast, which comes off port B's read path of about 0.73 ns.
     - medium
     - The tree step hangs and raises the gate of every macro port, the 9
       banks and both ports of both FIFO macros, above its DOUT registers'
       nearest gate, and the clock report fails any of the 13 ports that
       leads by less than 0.02 ns.
     - ``make clock-report`` on the release run's layout, and its bad case.
   * - Q2
     - The builder may copy a macro's gate as well as a register's. At the
       tree stage both FIFO port B macros had their functional clock on a
       copy and their BIST clock on the original gate, and a copied bank
       gate would stop the tree step.
     - medium
     - After the builder, the tree step puts both clock pins of every macro
       port back on one gate and takes out a copy left without a load, then
       fails if a port still has no gate of its own.
     - The tree step's log on every run; the clock report.
   * - Q3
     - Leaving scan mode with the core reset released, the first functional
       edge can access a macro right after the chains set its BIST_EN, since
       the registers ahead of the pins hold chain data until the resets
       clear them.
     - low
     - The integration notes give the exit from scan test: with
       ``scan_mode`` at 1 and ``scan_en`` at 0, assert all three resets
       and give every clock two pulses, which clears the pin and bus
       registers while the macro gates stay off, then lower ``scan_mode``
       with the resets held. The macros' contents are not defined after a
       scan test in any case.
     - Integration notes, section Scan. ``make scan-exit`` simulates the
       sequence on the routed netlist without delays and fails it without
       the resets (macro accesses) or without ``ring_rst_n`` (ring
       registers keep chain data); run 039's netlist passes.
   * - Q4
     - The plan's insertion figures came from release 1.3's placement, and
       the fast corner's aims (mean 0.75 ns, skew 0.15 ns) were missed there
       without a word.
     - low
     - The plan states every aim that the tree stage misses, and the chip's
       figures come only from the routed release 1.4 layout.
     - Plan, section Clock trees; integration notes, section Clocks.
   * - Q5
     - The plan's reasons contradicted its own numbers: an 80 um cluster
       holds about 0.36 window slot register, not two or three; 1,000 to
       1,400 copies at 2.4 uW are 2.4 to 3.4 mW; the builder's copies were
       not bounded; and the review read the kit Liberty as giving a FIFO
       macro no energy on a clock edge without an access, so that the port
       gates would save nothing.
     - low
     - The plan keeps clusters of 50 um, gives the copies' measured power
       with their outputs and the builder's copy count from the tree
       step's log, and makes no claim for the FIFO gates' power before a
       sign-off figure. The sign-off's power then put each FIFO macro at
       2.7 mW against 3.7 mW in release 1.3 (run 035), so the gates do
       save power.
     - Plan, sections Clock trees and Power; the sign-off's power table of
       run 035.
