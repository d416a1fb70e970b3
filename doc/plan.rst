Vector memory
=============

The vector memory (level ``vmem``) is the 36 KB data memory of the radar DSP's
vector unit. It serves one vector of ``LANES`` 64-bit elements per core cycle
at any base address and at any stride that is not a multiple of 3. It lets a
DMA stream use the bank cycles that vectors leave idle, and tests its eleven
SRAM macros with a built-in self-test. The block is flat and is built in IHP
SG13G2 with the kit's standard cells and SRAM macros.

Power-of-two strides collide in power-of-two banks, and corner turns in
range-Doppler processing use exactly such strides. The memory therefore has
nine banks for up to eight lanes. Because 9 and 512 are coprime, bank ``a mod 9``
and row ``a mod 512`` cover all 4,608 elements without a divider.

.. list-table:: Main figures
   :header-rows: 1

   * - Item
     - Value
   * - Lanes (parameter ``LANES``)
     - 6, set after the trial synthesis (6 to 8 allowed)
   * - Banks, rows, element
     - 9 banks of 512 rows, 64-bit elements, 4,608 elements
   * - Clocks
     - ``core_clk`` 120 MHz, ``dma_clk`` 100 MHz, ``ring_clk`` 25 MHz, asynchronous
   * - Modes
     - ``func`` (BIST runs here), ``shift`` (every clock at 25 MHz)
   * - Macros
     - 9 single-port 512 x 64 banks, 2 two-port 512 x 32 FIFO halves
   * - Size
     - 30,889 standard cells after synthesis (5,447 flops), 42,521 placed
       in the final layout without decap and fill cells (run 016)

The RTL is frozen at commit ``ca00784``, with the outline of the Floorplan
section. From the freeze on, CI also runs coverage, and every later change
to ``rtl/`` names in its commit message the report, review or failing test
that called for it. One change has been made since: the DMA window's forced
steal now re-arms only after its empty cycle has been served, which the run
``test=traces`` called for (Protocol models, section Findings).

The ports, registers and every observable ordering rule are specified in
the interface. The integration notes cover what the chip must provide, and
the design review lists the review findings with the runs that cover them.

Address map and replay rule
---------------------------

Lane ``L`` of a request has element address
``a(L) = (base + L * stride) mod 4608``. Its bank is ``a mod 9`` and its row
is ``a mod 512``. Because 4608 = 9 x 512, both can be computed from the 13-bit
inputs without forming ``a``:

- ``row(L)`` is the low 9 bits of ``base + L * stride``.
- ``bank(L) = (base mod 9 + L * (stride mod 9)) mod 9``.

``x mod 9`` is the alternating sum of the 3-bit digits of ``x``
(``d0 - d1 + d2 - d3 + d4`` for 13 bits), because 8 is -1 modulo 9, followed
by a small correction into 0..8. Inputs 4608 to 8191 therefore wrap modulo
4608 with no extra logic.

With ``s9 = stride mod 9``, the lanes of one request fall into distinct
banks unless ``s9`` is a multiple of 3. The request then replays in passes,
and each pass serves at most one lane per bank:

.. list-table:: Passes per request
   :header-rows: 1

   * - ``stride mod 9``
     - Passes ``P``
     - Lanes in pass ``p``
   * - 1, 2, 4, 5, 7, 8
     - 1
     - all lanes
   * - 3, 6
     - ceil(LANES / 3), 2 for 6 lanes
     - 3p, 3p + 1, 3p + 2 (those below LANES)
   * - 0
     - LANES
     - lane p

``P`` depends on ``s9`` alone, so the request register knows it when it takes
the request and can drop ``vec_req_ready`` for the extra cycles without a skid
buffer. Passes run in lane order. Lanes that meet on one address are therefore
written in lane order, and a load returns the same word to each of them.
Replays are the contention that the DSP's latency limit excludes.

Pipeline and latency
--------------------

.. list-table:: Vector pipeline
   :header-rows: 1

   * - Stage
     - Edge
     - Work
     - Placed
   * - R
     - E1
     - port register, pass count, ready
     - band, next to the ``vec_`` pins
   * - A
     - E2
     - bank and row per lane, one-hot bank select, data and byte enables aligned
     - band (hub)
   * - S
     - E3, the SRAM edge
     - steering, write crossbar and slot select, straight into the SRAM pins
     - band, channel wire, slot select in the channel
   * - D
     - E4
     - SRAM read into the DOUT register at the macro pins
     - channel, within 100 um of the pins
   * - X
     - E5
     - read crossbar into the reorder register, which drives ``vec_rsp_*``
     - band (hub)

E1 is the edge ``k`` that accepts the request. A one-pass load is in A
after E2, reaches the SRAM at E3, is in the DOUT register after E4 and in
the reorder register after E5, so ``vec_rsp_valid`` is 1 in cycle ``k + 5``.
This is one cycle under the DSP's limit of 6. A request of ``P`` passes
holds ready low for ``P - 1`` cycles, and its response comes ``P - 1``
cycles later, in cycle ``k + 4 + P`` (10 cycles for stride 0 with 6 lanes).
The core samples ``vec_rsp_valid`` 1 at edge ``k + 4 + P``. A forced steal
(section Forced steal) never falls between the passes of a replayed
request, so no load is delayed by one. The spare cycle may be
spent on the read crossbar only before RTL freeze, and only if placed timing
shows that X cannot close.

The SRAM inputs are not registered next to the macro. The macros' hold time
(up to 1.05 ns at the slow corner) would then need delay cells on 84 pins per
bank, and the long wire from the band gives that delay for free.

A store and a later load to the same address need no bypass. Both reach the
SRAM in order at the S edge, one access per bank per edge, so the load reads
the row after the store has written it. The protocol's ordering, replay and
window rules are also checked on a model of the messages and on a
cycle-by-cycle model of this pipeline (``make model``, outside CI), which
the protocol models describe (Protocol models, section Findings).

Memories
--------

.. list-table:: Macros
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clocks
   * - banks 0 to 8, 512 x 64
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 9
     - 784.48 x 191.34
     - ``core_clk`` on A_CLK and A_BIST_CLK
   * - FIFO low and high halves, 512 x 32
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2
     - 685.49 x 219.77, placed turned by 90 degrees
     - port A ``dma_clk``, port B ``core_clk``, each on its CLK and BIST_CLK

All 348 signal pins of a bank sit on Metal2 along one long edge. The macros
block Metal1 to Metal4 (their supply pins are Metal4 stripes), so Metal5 and
TopMetal1 are free over them. A_DLY and B_DLY are tied to 1. The byte enables
are expanded to the 64 mask pins next to each bank.

The timing below was read from the kit's Liberty files for the slow
(1.08 V, 125 C) and fast (1.32 V, -55 C) corners. "Table" is the range over
the whole table. "Typical use" is at 0.1 ns clock slew, 0.19 ns input slew and
10 fF on DOUT.

.. list-table:: Macro timing from the kit's Liberty (ns)
   :header-rows: 1

   * - Arc
     - Slow, typical use
     - Slow, table
     - Fast, table
   * - A_CLK to DOUT, 512 x 64
     - 6.48
     - 6.31 to 6.73
     - 2.32 to 2.48
   * - CLK to DOUT, 512 x 32 (both ports)
     - 6.62
     - 6.45 to 6.86
     - 2.35 to 2.51
   * - WEN and MEN setup
     - 0.40 to 0.53
     - up to 0.97
     - up to 0.51
   * - ADDR setup
     - -0.66 to -0.52
     - up to -0.07
     - up to 0.12
   * - DIN and BM setup
     - -0.80 to -0.68
     - up to -0.31
     - up to 0.03
   * - ADDR hold
     - 0.62 to 0.77
     - 0.17 to 1.38
     - up to 0.64
   * - DIN and BM hold
     - 0.79 to 0.91
     - 0.41 to 1.22
     - up to 0.48
   * - WEN and MEN hold
     - 0.29
     - up to 0.91
     - up to 0.49
   * - CLK minimum pulse width
     - 0.40
     - 0.40
     - 0.12

These readings confirm the architecture's figures at small slews (clock to
DOUT 6.4 to 6.6 ns slow and 2.4 ns fast, hold 0.85 to 1.05 ns slow and
0.34 to 0.41 ns fast at the sharpest slews), with three corrections. Write
enable setup reaches 0.97 ns, not 0.85 ns, on the falling-edge table with a
0.6 ns input slew. The two-port macro is about 0.14 ns slower to DOUT than
the bank macro. Hold grows with the clock slew at the macro pin, up to
1.38 ns on ADDR at 0.6 ns, so you must keep the clock slew at the macros near
0.1 ns. The macros allow a change of BIST_EN only with no access in the cycle
before and the cycle after it.

DMA bridge
----------

The two-port macros form one FIFO of 512 words of 64 bits (``u_sram_low``
holds bits 31:0, ``u_sram_high`` bits 63:32). Port A runs on ``dma_clk`` and
port B on ``core_clk``. The pointers cross in Gray code through two-flop
synchronizers. A job (start, stride, count, direction, steal age, see the
interface, section Registers) is captured at GO. Word ``k`` of a job belongs
to element address ``a_k = (START + k * STRIDE) mod 4608``.

On the core side the bridge keeps a window of the next consecutive job
addresses in two slots per bank. Each bank serves the oldest slot of its own
in any cycle in which no lane of the S-stage pass uses it. The lane always
wins and the slot waits. Slots of different banks are served in the same
cycle, so one idle cycle of all banks empties nine slots. The window takes at
most one word per cycle from the FIFO, in job order, and only into a bank
with a free slot. Drain words return on the bank's DOUT register two cycles
after the grant and are put back into address order before they enter the
FIFO. The window, grant and steal rules are part of the protocol model
check.

Window depth
~~~~~~~~~~~~

Fill must keep the fabric rate of 100/120 = 0.83 words per core cycle while
corner turns run. scripts/window_model.py models the window cycle by cycle:
it alternates column loads and row stores of a corner turn (whole vectors
only), serves each idle bank's oldest slot, refills at most one word per
cycle in job order, and feeds the FIFO at the fabric rate. A slot freed by a
grant takes a new word only in the next cycle. It places each turn's output
right after its input, at element rows x cols. Eight lanes, which leave one
bank idle per cycle, are the hard case. An excerpt of its output at 8 lanes
(``--lanes 8``, 40,000 cycles per case):

.. code-block:: text

   power-of-two corner turns, dma stride 1, fifo fed at 100 MHz
     slots 1  turn  64 x 32  (column stride mod 9 = 5)  0.624 words/cycle  fifo peak 512  short
     slots 1  turn 128 x 16  (column stride mod 9 = 7)  0.597 words/cycle  fifo peak 512  short
     slots 2  turn  64 x 32  (column stride mod 9 = 5)  0.958 words/cycle  fifo peak   1  ok
     slots 2  turn  32 x 64  (column stride mod 9 = 1)  0.861 words/cycle  fifo peak  14  ok
     slots 2  turn  64 x 8   (column stride mod 9 = 8)  0.844 words/cycle  fifo peak   8  ok
   all turns of 512 to 2048 elements, rows a multiple of 8, row length not a multiple of 3
     slots 1  297 turns, 284 below 0.83, worst 0.502 at 32 x 56
     slots 2  297 turns, 36 below 0.83, worst 0.689 at 40 x 17
     slots 3  297 turns, 0 below 0.83, worst 0.847 at 40 x 17
   forced steals on the 40 x 17 turn with 2 slots
     STEAL_AGE  0  fill 0.689 words/cycle  vector 1.000 passes/cycle
     STEAL_AGE 16  fill 0.955 words/cycle  vector 0.950 passes/cycle
   RESULT workload slots=1 worst 0.597, slots=2 worst 0.844, need 0.83

At 8 lanes one slot per bank falls short, as the architecture's design review
found. Two slots keep the fabric rate on the power-of-two turns placed as in
the excerpt, with 0.844 words per cycle at worst, and the FIFO never holds
more than 14 words. The rate also depends on where the input, the output and
the fill start lie modulo 9. With its output at 2048 the 64 x 8 turn gives
0.820 words per cycle, and over all placements the worst is 0.820 for
64 x 8 and 0.844 for 128 x 8. At 8 lanes STEAL_AGE 0 therefore does not keep
the fabric rate on every power-of-two turn. With STEAL_AGE 16 the 64 x 8
turn with its output at 2048 gives 0.967 words per cycle at 4% of the vector
rate. Turns whose row length is not a power of two can fall to 0.69, and for
those a nonzero STEAL_AGE (16 gives 0.955 words per cycle at 5% of the
vector rate) or a third slot per bank (about 660 more flops) would be
needed.

With the chosen 6 lanes three banks are idle in every pass, and the model
gives 0.954 words per cycle at worst with one slot and 1.000 (the FIFO's read
rate) with two, over all 377 turns of its sweep. The window keeps two slots
per bank, which hold the rate on every turn at 6 lanes, and at 8 lanes on
power-of-two turns with STEAL_AGE 16.
The window takes and offers fill words in the cycles that the model assumes
(section Forced steal), and port B reads up to four words ahead, which is
enough for one word per cycle at its output once a job runs. The model's
rates are estimates, because it ignores the FIFO read latency at the start
of a job.

Forced steal
~~~~~~~~~~~~

The window takes a job's words in order, at most one per cycle. Each word is
taken in the first cycle after the previous one in which its bank has a free
slot, and a grant frees its slot for the next cycle. A fill word is in
addition taken no earlier than the third cycle after port B reads it at the
FIFO macro's pins, and the first word of a drain is taken in the cycle after
the job starts on the core side. A slot is offered to its bank in the cycle
after its word is taken, but a fill slot not before the cycle after the grant
of the bank's previous word, and a drain slot not before the cycle in which
that word is written at port B's pins (the cycle after it leaves the bank's
return register). Cycles here are those in which an access is at the macro
pins. A fill word therefore reaches the bank pins four cycles after port B
reads it at the earliest, and a bank reads at most one drain word in four
cycles. Because a drain slot waits for its bank's previous word to enter the
FIFO, a drain word can also wait for the FIFO to take the words ahead of it
in job order.

A slot's age counts from its offer. A slot offered in cycle ``o`` and not yet
granted in cycle ``o`` + STEAL_AGE - 1 makes an armed bridge pulse
``steal_request`` in cycle ``o`` + STEAL_AGE. The request unit then holds
``vec_req_ready`` at 0 in the next cycle, and two cycles later the S stage
has no lane, so every bank serves its oldest slot. A pulse that arrives
during a replay is kept until the replay's last pass has been issued, and
ready is then 0 in the first cycle in which it would have been 1. An empty
cycle between two passes would let a slot write the address that the rest of
the load still reads, so lanes on one address could return different words
(Protocol models, section Findings).

The bridge sends one pulse at a time. Because the empty cycle serves the
oldest slot of every bank, a slot that reaches the age limit while a steal is
outstanding is served by that same cycle. The bridge re-arms after a cycle in
which every offered slot was granted, so its pulses are at least two cycles
apart. A pulse kept through a replay can still be taken in the cycle before
the next one is. At most two steal cycles follow each other. The bound of
STEAL_AGE + ``LANES`` + 2 cycles (Protocol models, section Decisions) counts
from the offer.

In release 1.2 STEAL_AGE resets to 16. A job that starts before software
writes STEAL_AGE therefore has each slot served within 16 + ``LANES`` + 2
cycles of its offer (24 at 6 lanes), and each forced steal costs one vector
cycle. A STEAL_AGE of 0 written by software still means never.

Releases 1.0 and 1.1 reset STEAL_AGE to 0. On them the vector rate is never
reduced by default, and DMA progress then depends on the idle bank moving, as
it does in corner turns. Traffic that keeps a job's bank busy in every cycle
stalls the job without bound until software sets STEAL_AGE. Repeated stride-1
loads at one base do this, and so do loads at stride 9, whose six lanes all
fall in one bank and replay on it in every cycle.

Job end and direction
~~~~~~~~~~~~~~~~~~~~~

A fill accepts exactly COUNT words and ends when the last one is written into
its bank. A drain ends only when its last word has left ``dma_out``. Because
BIST and GO are refused while a job is busy, a drain's words can never be
overwritten by a direction change or by BIST. A reset of either side empties
the whole FIFO, clears both pointers and aborts the job. Each reset is also
synchronized into the other side, so ``dma_in_ready``, ``dma_out_valid`` and
the window stay off until both resets have been released.

Memory BIST
-----------

One controller on ``core_clk`` runs March C- on all nine banks and on FIFO
port B in parallel through the macros' BIST ports. A second sequencer on
``dma_clk`` then tests FIFO port A, because the macro switches its port A
between A_CLK and A_BIST_CLK with A_BIST_EN and both pins carry ``dma_clk``.
The two ports of a FIFO macro are never tested in the same cycle. The march
is:

``up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0``

with 10 operations per row, run twice, first with a solid background (all
bits equal) and then with a checkerboard in which even and odd bits are
opposite and the pattern inverts from one row to the next. One phase takes
10 x 512 x 2 = 10,240 cycles of its clock, so a full run takes about 85 us
on ``core_clk`` plus 102 us on ``dma_clk``.

The controller broadcasts a registered bus to all banks and to FIFO port B.
Each macro's collar compares its DOUT register with the expected word two
cycles after the read, keeps a sticky fail bit and the first failing row. The
result is a pass bit, an 11-bit fail map and the first failure (lowest macro
index when several fail in one cycle). BIST overwrites the memory contents.

Entry drains the pipeline before A_BIST_EN changes. ``bist_hold`` rises,
``vec_req_ready`` falls and the window pauses. A_BIST_EN rises only when R,
A, S, D, X and the window are empty and one further cycle has passed with no
macro access. Exit mirrors this. The vector port stays held for the whole run,
both phases included. A core or dma reset during BIST aborts it in both
domains, and the DMA ports stay off until both sequencers are idle and
A_BIST_EN has fallen with its quiet cycles.

Register ring
-------------

Configuration, DMA setup and BIST control arrive over a daisy-chained ring on
``ring_clk``. A word is 16 bits with a valid bit and a first bit that marks a
frame's header. A frame is a header and two data words (the low and the high
half of a 32-bit register), and idle cycles may fall between its words. The
node has one register stage. Each node passes a frame whose header has done
set, decrements a nonzero hop count, and acts when the hop count is zero. It
writes the register, or replaces the data words with the register's value,
and sets done in the header it passes on. The frame format and the register
map are in the interface, sections Register ring and Registers.

The register file lives on ``ring_clk``. Commands reach the core as toggle
requests with holding registers that have no reset and are loaded only when a
command starts. An accepted GO or START clears the matching result fields and
sets BUSY in the same ring cycle, so a status read that follows never returns
the previous result. A completion is taken only if it carries the toggle of
the latest command. After a ring reset the node reloads BUSY and the toggles
from the core and never repeats a command.

The ring reset passes through a two-flop synchronizer, so the node handles
headers from the third rising edge of ``ring_clk`` after ``ring_rst_n`` is
released. A frame whose header comes earlier is dropped whole, and the ring
master must send it again. BUSY is reloaded at the fourth edge, and a read
whose data word falls in the cycle before it takes BUSY straight from the
core's synchronized level.

Clocks, resets and crossings
----------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Drives
   * - ``core_clk``
     - 8.333 ns
     - 40 ns
     - vector path, banks, window, FIFO port B, BIST controller
   * - ``dma_clk``
     - 10 ns
     - 40 ns
     - DMA link, FIFO port A, port-A BIST sequencer
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - ring node and register file

The three clocks are asynchronous to each other in both modes. Each reset is
synchronized into its own domain with asynchronous assertion and synchronous
release. A second output of the same synchronizer asserts and releases on
clock edges, and it clears every register on the path to the SRAM pins: the
registers that drive SRAM pins, macro clock gates or the gates of such
registers, and every register of the same clock that leads to them. None of
these changes between two clock edges when a reset asserts, so a reset never
moves an SRAM pin inside the macro's hold window, and no reset reaches two
registers of one clock on that path except through a register. The
asynchronous output clears the registers off that path (the response
register, the banks' DOUT load flags, the BIST collars, the alive
synchronizers and the ring node's ``ring_clk`` side). The synchronizer's
second stage holds ``vec_req_ready``, ``dma_in_ready``, ``dma_out_valid`` and
``dma_out_data`` at 0 through a gate at the port. Of the registers on the
path only ``pass_valid`` takes the vector port's gated transfer, so a request
at the edge where a core reset asserts is taken whole or not at all. The
reset fan-in check (``make reset-fanin`` on the synthesized netlist,
``make reset-fanin-final`` on the routed one) holds the netlist to this.
``scan_mode`` bypasses the synchronizers.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - drops every vector request in flight (no response), aborts the DMA job
       and BIST, empties the FIFO, keeps the memory contents
   * - ``dma_rst_n``
     - empties the FIFO, aborts the DMA job and BIST, keeps the memory contents
   * - ``ring_rst_n``
     - returns the registers to their reset values, leaves a running job or
       BIST undisturbed

The exact outcome at the ports, including a transfer in the first cycle after
each reset, is in the interface, section Resets. Every crossing is one of the
following: a reset synchronizer, a two-flop synchronizer of a Gray pointer or
of a handshake bit, or data held stable and qualified by such a handshake.
After its own reset a receiver takes the sender's current request level as
already served without acting on it, and the status reports the lost command.

Clock trees
~~~~~~~~~~~

The core clock is distributed by a structure derived from the floorplan,
and the tree builder builds only the lower levels. The ``core_clk`` pin lies
on the south edge under the band (x = 311.52 um), and most of the clock's
sinks lie in the band's hub at mid-height, so the clock runs north on a
trunk from the pin to the centre of the sinks and spreads from there:

* The root is an ``sg13g2_buf_16`` beside the pin. Repeaters of the same
  size follow at most 500 um apart up the trunk, which is routed on Metal4
  and Metal5 with a non-default rule of double width and double spacing.
  Three repeaters about 490 um apart put the tap 0.9 ns earlier than five
  about 300 um apart (run 024), and the tap's clock arrives at about
  0.67 ns at the slow corner.
  The trunk's end, the tap, lies at the centre of the core clock's sinks as
  the placed database gives it, and the flow computes both ends by query.
* Below the tap the tree builder builds one tree over every sink and every
  clock gate, from every buffer and inverter size of the library (buffers
  of drive 4 and up alone cost a third more power), with clusters of at
  most 8 sinks (the library's fanout limit of 8 holds on clock nets too),
  and may copy a clock gate beside each cluster of its registers.
* The builder places its cells up to 600 um apart. At 150 um, as in
  release 1.3, it split the 1.8 by 2.4 mm spread of the sinks into 11 to
  15 levels of two to four loads each, and the branches behind the gates
  grew as deep. The six window slots of a bank, the FIFO's write data and
  the lane data of the AGU, request and reorder stages are each clocked by
  one gate over 64 to 73 registers spread over up to 0.9 by 1.5 mm, so the
  builder reached such a gate up to 1.87 ns before its last register and
  padded every other register to that depth (run 024). At 600 um the same
  tree takes 8 to 11 levels, and the gated branches are shallower.
* A cluster spans at most 50 um. In the hub, about 1,930 registers in
  0.65 mm2, 8 sinks fill a square of about 52 um. A span of 80 um saved
  about 600 leaf cells but put the leaf wires into the band's channel
  mouths, where global routing then overflowed four times as often (834
  congested areas against 203 on release 1.3's placement, run 031).
* The builder may copy a register gate beside each cluster of its
  registers, and the clock tree step's log counts the copies. Where it copies a
  macro's gate and leaves the two clock pins of one port (CLK and BIST_CLK)
  on different copies, the clock tree step puts both back on one gate.
* ``dma_clk`` and ``ring_clk`` have few sinks near their pins and keep a
  tree of the builder's, with the same cells and settings.

Structures that place the gates elsewhere were judged at the clock tree
stage on release 1.3's placement (run record of run 031). Copies of every
gate beside each cluster of 8 registers remove the padding, but a copy's
latch draws about 2.4 uW at 120 MHz whatever its enable, and the 1,000 to
1,400 copies drew 3.3 to 4.4 mW with their output nets, so the trees came
to 9 to 11 mW. Regional copies over up to 64 registers gave the builder more gated
nets to build and balance, and came later. A tree of the flow's own above
copied gates, balanced by padding, left 0.7 ns of skew. Each of these is
in the run record with its figures.

.. list-table:: Core clock insertion delay and skew at the registers (ns)
   :header-rows: 1

   * - Corner
     - Release 1.2
     - Release 1.3 (run 030)
     - Release 1.4 aim
     - Tree stage, 1.3's placement
     - Tree stage, 1.4's placement
   * - slow, arrival
     - 1.812 to 2.187 (mean 1.972)
     - 2.483 to 2.871 (mean 2.696)
     - mean at most 1.70
     - 1.851 to 2.024 (mean 1.935)
     - 2.233 to 2.701 (mean 2.374)
   * - slow, skew
     - 0.375
     - 0.388
     - at most 0.30
     - 0.174
     - 0.468
   * - fast, arrival
     - 0.766 to 0.918 (mean 0.840)
     - 1.106 to 1.265 (mean 1.185)
     - mean at most 0.75
     - mean 0.946
     - mean 1.105
   * - fast, skew
     - 0.152
     - 0.159
     - at most 0.15
     - 0.151
     - 0.224

The aims of 1.70 ns and 0.75 ns stay the plan's figures, but the clock
tree stage misses every one of them on release 1.4's own placement, and
the skew aims too. The tap alone takes 0.67 ns, and the farthest sinks lie
1.4 mm beyond it, which the estimate's clock wire of 2.5 ohm and 0.145 fF
per um makes about 0.6 ns at the slow corner, ahead of two leaf levels.
Release 1.4's netlist also placed differently from release 1.3's (its
write crossbar came out of synthesis 450 cells smaller), and the same
settings gave its registers 0.44 ns later. On that placement release
1.3's settings put them at 3.96 ns. The latest registers are the DOUT
registers of banks 7 and 8, which the read path can spare. The figures at
the clock tree stage came within 3 ps of the routed ones in release 1.3,
and the release run's clock report gives the figures that count.
``dma_clk`` is aimed at no later than release 1.3's 2.056 ns mean at the
slow corner, and ``ring_clk`` at no later than its 1.192 ns. At the clock
tree stage they come to 1.47 and 1.24 ns, where release 1.3's trees read
2.38 and 1.29 ns on its own placement.

Each bank's macro clock comes from its own clock gate, and so does each
port of each FIFO macro, while the macro's DOUT registers sit below a gate
of their own, which the builder may copy. The macro must be clocked ahead
of its DOUT registers at both corners. This clock lead adds to the read
path's 1.0 ns (section Budgets at the slow corner) and to the hold margin
at the macro's inputs, while the S stage's 7.1 ns of setup can spare it.
The tree builder balances clock gates against registers only and may hang
a macro's gate deeper than its DOUT gate. The clock tree step therefore
hangs each macro port's gate on the nearest net of the same clock phase at
least one repeater above the net that clocks the DOUT gate (or copy)
nearest to it, beside the macro, and raises it by a further repeater while
its lead at the tree stage is under 0.10 ns slow or 0.05 ns fast. The
clock report fails a routed layout on which any of the 13 macro ports
leads by less than 0.02 ns at either corner. Release 1.3 had 0.171 to
0.688 ns on the banks at the slow corner and 0.072 to 0.279 ns at the
fast one, but its FIFO low macro's port B led by only 0.004 ns at the
fast corner. On release 1.4's placement the tree stage gives every port
0.23 to 0.71 ns slow and 0.10 to 0.33 ns fast.

The block's insertion delay is what the chip's clock tree balances to. A
chip tree balanced to release 1.3 would clock this block's core registers
about 0.7 ns early at the slow corner, so the chip's tree must be balanced
again to release 1.4's figures. The views carry them, and the integration
notes list the earliest, mean and latest arrival for each clock and corner.

Clock gating
~~~~~~~~~~~~

Every group of registers that the workload leaves idle for most cycles is
clocked through a gate (``vmem_clock_gate``, the library's
``sg13g2_slgcp_1``) whose test input is ``scan_en``, so that scan shift
clocks every gated register. The gates that clock a macro instead have
their test input tied low and take ``scan_mode`` low into their enable, so
that no macro is clocked in scan mode (section Test). The groups and their duties come from the
sign-off workload on run 022's layout (run record on the power split).

.. list-table:: Clock gates
   :header-rows: 1

   * - Group
     - Registers
     - Gate enable
     - Duty in the workload
   * - bank macro (9)
     - the macro's clock; test input tied low
     - any access, functional or BIST, outside scan mode
     - 0.71
   * - FIFO macro port (4, new)
     - the clock of one port of one FIFO macro; test input tied low
     - the port's MEN or its BIST MEN, outside scan mode
     - not measured
   * - bank DOUT (9)
     - 64 each
     - a read in the cycle before
     - 0.35
   * - bank collar (9, new)
     - fail flag and row of the BIST collar
     - a BIST check or clear
     - 0 (the workload runs no BIST)
   * - window slot (18, new)
     - row (9) and data (64) of one slot of one bank
     - a word loaded into that slot, or for slot 0 a drain read returning
     - 0.046
   * - FIFO port registers (new)
     - ``din_q`` and ``addr_q`` by their loads, ``dout_q`` after a read,
       each prefetch entry by its load, the collars by a BIST check or clear
     - the port's own access enables
     - 0.02 to 0.8
   * - BIST controller and sequencers (new)
     - the result fields of ``u_mbist``, the first-fail and result
       registers of its port-A part and each sequencer's state; the march
       counters were gated before, and the bus registers at the macro pins
       and the run handshakes stay ungated
     - a run starting or going on, or a sequencer leaving idle
     - 0
   * - request lane data (6)
     - 72 each
     - a store accepted (was any request accepted)
     - 0.96 before, about 0.46
   * - AGU, reorder, steer, request fields and rows
     - as in release 1.2
     - as in release 1.2
     - 0.44 to 0.96

The window's 1,314 slot registers and the FIFO's 1,052 port registers were
clocked every cycle in release 1.2, although their values change in 1% and
2 to 5% of cycles. With the request lanes' data they account for about
11 mW of register power, and for the larger part of the 5.6 mW of the
ungated core clock tree that feeds them.

Power
~~~~~

The power figure is the sign-off's, on the locked bench's workload at the
slow corner. Release 1.2 draws 83.39 mW, and 48.4 mW of it outside the
macros. The macros' share follows the accesses that the workload needs,
which the design does not change. In the workload's window the nine banks
take 6.8 accesses a cycle (6.0 lane accesses and 0.84 fill writes), the
FIFO one write and one read per fill word, and every access serves an
output (run record on the power split). What the design can
cut is the clock of idle registers (section Clock gating), the tree that
feeds them, and data that switches on the bank pins although the macro does
not sample it.

A bank macro samples DIN and its bit mask only on a write, but each pin
costs about 0.19 pJ on every rising edge, whether the macro writes or not
(kit Liberty). The write crossbar of release 1.2 drives the owning lane's
data and byte enables onto the bank pins for reads too, and zero when the
bank is idle. In the workload's window a bank writes in 0.43 of its cycles
and reads in 0.33, and its DIN pins toggle 28.8 times a cycle and its mask
21.6 times, of which 15.1 and 14.8 fall in cycles without a write (run record
on the power split). That is about 0.8 mW per bank and 7 mW in all, and the
crossbar's repair buffers (2,069 cells, 6.1 mW) switch with them. Driving
zero outside writes would not help: loads and stores alternate in a corner
turn, so the pins would flip at every boundary. In release 1.3 each bank
keeps the source of its last write (a lane or the DMA slot) in a register
of its own and selects that source's data and byte enables whenever it does
not write, and the mask is all ones outside a write. A lane's data
registers change only for its own stores, so DIN then changes mainly at
writes, and the mask only at a partial store. The owner register is
cleared by the synchronous reset with the other registers that reach the
bank pins.

Every gate whose registers are cleared by a synchronous reset must take that
reset into its enable, so that the clear still clocks them (the prefetch
head, the BIST result registers and the BIST sequencer's state and
counters). The BIST bus
registers that reach the macro pins stay ungated, because a reset in the
middle of a BIST phase must return them to idle on the next edges. A gate
enable is built only from registers with a reset and from ports, so it is
known after reset in the four-state simulation.

.. list-table:: Power budget on the sign-off workload, slow corner (mW)
   :header-rows: 1

   * - Group
     - Release 1.2 (run 019)
     - Run 022
     - Release 1.3 target
     - Main cut
   * - macros
     - 35.01
     - 35.01
     - 31.0
     - DIN and mask quiet on reads and idle cycles
   * - clock tree
     - 8.99
     - 10.12
     - 6.0
     - window, FIFO and BIST gates; trunk
   * - registers
     - 22.38
     - 22.51
     - 15.0
     - window, FIFO, BIST and request data gated
   * - repair buffers
     - 11.82
     - 13.33
     - 10.0
     - crossbar outputs quiet on reads
   * - other buffers
     - 2.16
     - 1.93
     - 2.0
     -
   * - logic
     - 3.01
     - 3.12
     - 3.0
     -
   * - total
     - 83.39
     - 86.04
     - 67.0 (release target at most 75.0)
     -

Release 1.3 draws 65.59 mW (run 030): macros 30.21, clock tree 7.41,
registers 13.45, repair buffers 10.33, other buffers 1.90 and logic 2.27.
Release 1.4 aims at a clock tree of at most 6.0 mW and a total of at most
65.59 mW. The shallower tree drops most of the padding cells. The FIFO
port gates, made for scan, also stop the FIFO macros' clocks in cycles
without an access, and the sign-off's power puts each FIFO macro at 2.7 mW
in release 1.4 against 3.7 mW in release 1.3 (run 035). At the clock tree stage the
three trees with their gates estimate 6.8 mW on release 1.4's placement,
against 7.2 mW for release 1.3's trees on its own (run 031), so the
6.0 mW aim is at risk.

Test
----

Scan flops (sg13g2_sdfrbpq_1) are swapped in after the floorplan and stitched
by location after global placement into 10 chains. No chain ends on a
synchronizer's first stage, and chain lengths are balanced within each
domain. The routed netlist's chains hold 5,399 flops (run 016): 570 or 571
on each ``core_clk`` chain, 623 on the ``dma_clk`` chain and 209 on the
``ring_clk`` chain.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``dma_clk``
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``ring_clk``

Every clock gate of registers is a latch gate (sg13g2_slgcp_1) with
``scan_en`` on its test input. The SRAMs are tested by the BIST. Their functional inputs end at
macro pins that scan cannot capture, and BIST bypasses them, so the steering
and crossbar logic in front of them would otherwise be untested. Next to each
macro (both ports of the FIFO macros included) the functional inputs are
therefore compressed by XOR trees into a few observation flops. These flops
are clocked only while ``scan_mode`` is 1, through a clock gate enabled by
``scan_mode``.

The macros hold nothing that scan uses, and they stay idle in scan mode.
Each bank's macro gate and each FIFO port's gate take ``scan_mode`` low
into the enable and have the test input tied low, so while ``scan_mode`` is
1 no macro clock toggles, in shift and in capture alike, whatever the
chains put on the enables, addresses or BIST_EN pins. No access can then
lie next to a BIST_EN change, and BIST_EN may toggle while the clocks stand
still. The first capture edge after ``scan_en`` falls finds ``scan_mode``
still at 1, so the macros are idle there too, and the observation flops
capture the macro input nets as before. ``make scan-check`` watches every
macro port in the shift simulation of the routed netlist. It counts each
rising clock edge at which the port's enable (MEN, or BIST MEN while
BIST_EN is 1) is 1 or unknown, and each BIST_EN change within one shift
period of such an edge, and fails on any. Release 1.3's netlist fails it,
with all 13 ports accessed.

When ``scan_mode`` falls after a test, the registers ahead of the macro pins
still hold what the chains left, and the first functional edges may access
a macro with those values until the resets clear them. A scan test leaves
the macros' contents undefined, and the block must be reset after it, as
after power-up.

The observation flops are clocked through a gate whose enable is
``scan_mode``, so in the functional mode, where ``scan_mode`` is 0, they
never capture, and in scan capture the tester clocks them at 25 MHz.
Synthesis, placement and the layout flow, which leave ``scan_mode`` free
after placement, therefore hold their capture paths to four core periods
(33.3 ns, inside the tester's 40 ns) with hold at the launch edge as usual.
The sign-off's functional mode stops their clock by case analysis, so no
path is left there to hold. Timed at one core period, the XOR trees from the
bank pins missed by up to 0.65 ns after routing on release 1.4's first
layout (run 032), and the repair after routing that chased them rerouted
2,239 nets and left shorts.

Timing repair puts buffers and hold delay cells between the nets that the
XOR trees watch and the macro pins, and the nets after them would not be
observed. After each repair at global route and after routing, layout
therefore moves the inputs of the observation gates onto the macro pin
nets. A gate is touched only if its output reaches observation flops alone.
An XOR whose inputs can all go onto pin nets of one macro, or come from the
tree itself, moves whole to the middle of those pins, and turns between XOR
and XNOR where an odd number of inverters lay between; other observation
gates keep their place and move only the inputs that need no inverter.

A tap can sit on one branch of a net only, and repair splits some pin nets
into buffered branches, for example a byte enable that feeds eight mask
pins. Each other branch P is therefore folded into the tap's parity as
tap XOR (P XOR S), where S is the net that the branch and the tap's branch
share. P XOR S is constant (an XNOR takes the place of the XOR where an odd
number of inverters lies between them), so the logic is unchanged. A fault
on P alone flips the new term, and a fault on S flips the tap but not the
term, so both are observed. The pair gate sits at P's pin and the fold gate
at the tap's gate, and repair runs again behind them. A branch whose net
would exceed the fanout limit of 8 is left as it is, and the run records
count what stays unobserved.

The FIFO writes whole words, so the 128 mask pins of its two macros
(A_BM and B_BM of both halves) are tied high by tie cells. No test reaches
their faults. A stuck-at-1 fault is the tied value itself. A stuck-at-0
fault blocks the writes of one bit, which only a functional write and read
through the FIFO shows, because scan cannot capture at a macro pin and BIST
writes through the BIST ports with masks of its own. These 128 pins are
counted as tied faults that production test does not cover.

Floorplan
---------

.. code-block:: text

               north edge: 3 supply taps per rail, edge bars
      +----------+------------------------------+--------+-------+
      | keep-out |  bank 8   (R0, pins down)    |        |       |
      | 200x200  |  channel 4                   |        |       |
      |----------|  bank 7   (MX, pins up)      |        |       |
      |          |  bank 6   (R0)               |        | FIFO  |
    W |  band    |  channel 3                   |  DMA   | high  |
    e |          |  bank 5   (MX)               |  chan- |(R270) | E
    s |  hub at  |  bank 4   (R0)               |  nel   +-------+ a
    t |  mid-    |  channel 2                   |        | FIFO  | s
      |  height  |  bank 3   (MX)               |        | low   | t
    v |          |  bank 2   (R0)               |        |(R270) |
    e |          |  channel 1                   |        |       | dma_
    c |          |  bank 1   (MX)               |        |       |
    _ |          |  bank 0   (R0, pins down)    |        |       |
      |  BIST    |  channel 0                   |   ring node    |
      +----------+------------------------------+----------------+
               south edge: clocks, resets, ring_ and scan_ pins,
                           2 supply taps per rail

Outline
~~~~~~~

The macros cover 9 x 150,102 + 2 x 150,650 = 1,652,222 um2 (sizes from the
kit's LEF files). The outline was derived from the netlist of the first
full pass (run 005), with 476,490 um2 of cells. At the starting utilization
of 48% the core is (476,490 + 1,652,222) / 0.48 = 4.43 mm2, and at an aspect
of 1.3 (height over width) it is 1,847.04 x 2,404.08 um once rounded up to
whole sites and rows (3,848 sites of 0.48 um, 636 rows of 3.78 um). The
outline is now frozen, because the supply taps that sign-off takes as
sources follow it. The floorplan step stops if a netlist moves the
utilization more than one point away from 48%. The netlist of run 006 has
498,096 um2 of cells, which gives 48.4%. The keep-out lies in the die margin
and the core and counts in the utilization.

.. list-table:: Outline and regions at 6 lanes (um, core coordinates from the south-west corner)
   :header-rows: 1

   * - Region
     - Size
     - Position
   * - die
     - 1,867.20 x 2,525.04
     - core plus 10.08 um at the west and east, 60.48 um at the north and
       south for the supply bars
   * - core
     - 1,847.04 x 2,404.08
     - 4.440 mm2
   * - band
     - 519.84 wide
     - x 0 to 519.84
   * - bank column
     - 784.48 x 2,404.08
     - x 519.84 to 1,304.32, bank 8 flush with the core's top edge
   * - DMA channel
     - 323.0 wide
     - between the column and the FIFO stack
   * - FIFO stack
     - 219.77 x 1,370.98
     - at the core's north-east corner, turned by 90 degrees, pins west
   * - keep-out
     - 200 x 200
     - the die's north-west corner

Bank column and channels
~~~~~~~~~~~~~~~~~~~~~~~~

Banks alternate between R0 (pins down) and MX (pins up), so that two banks
face each shared channel: banks 1 and 2 face channel 1, 3 and 4 channel 2,
5 and 6 channel 3, 7 and 8 channel 4, and bank 0 faces channel 0 alone.
Banks whose pins point away from each other abut. Each channel holds the
DOUT registers, collars, mask expansion, slot select, observation flops and
clock gates of the banks that face it, fenced along the pin edge.

A channel's height is set by the wires along its busiest vertical cut. Each
bank takes 85 inputs from the band (9 address, 64 data, 8 byte enables, MEN,
WEN, REN, slot select) and returns 64 DOUT register outputs, 149 wires in all.
From the DMA side it takes 76 slot wires (64 data, 9 row, valid, write,
grant) and returns its 64 DOUT outputs for the drain, 140 wires. The pins are
spread along the edge, so at any cut the band's wires and the DMA side's wires
share the tracks, and the worst cut is at the west end. A shared channel
carries 2 x 149 plus about 10 BIST and control wires, about 308 wires
(estimate). Metal3 and Metal5 give 2 / 0.42 = 4.76 horizontal tracks per um of
height. Half of them are kept for straps, pin access of the channel's own
cells and detours, which leaves 2.38 tracks per um. A shared channel
therefore needs 308 / 2.38 = 129 um and is made 130 um. Channel 0 carries
about 159 wires (67 um) and takes the rest of the column, 162.0 um. The
channel cells (about 8,000 um2 per bank, estimate) fill less than a quarter
of the channels.

On the routed design of run 012 more nets cross the channels' west mouths
than this estimate gives: 170, 395, 421, 452 and 308 in channels 0 to 4,
counted at x = 545 um. The mouths of channels 2 and 3, which face the hub,
are where global routing overflows. Heights redistributed in proportion to
these counts within the same column did not reduce the overflow (run
records 012 and 013). Traced by signal class (run 014), channels 2 and 3
carry 51 and 79 more write data terms than bank inputs, because synthesis
merges the DMA slot term into the crossbar's last gates, which sit inside
the channels for the write setup path, and 62 and 52 DMA fill and drain bus
nets, because the DMA window sits in the band beside the grant logic. A
window at the channels' east ends would need the slot select as a stage of
its own in the RTL.

That stage was tried (run 021): each bank's inputs registered next to its
pins behind the write crossbar and the slot select, with every edge and the
latency unchanged. With the window east of the column each channel was
fed from both ends and overflowed along its whole length, and with the
input registers at the channels' west mouths the window's drain words
pulled its cells into the channels. No trial came below this design's 448
areas over capacity, and the design stays as described here.

Band
~~~~

The band holds the hub at mid-height: the request, address and reorder
registers and both crossbars, beside the ``vec_`` pins. The busiest
horizontal cut lies inside the hub. Each lane's write bus (64 data, 8 byte
enables, 9 row, 9 bank selects and an active bit, 91 wires) and its read bus
(64 wires) run along the hub to the bank multiplexers, which sit where the
bank buses leave. The cut therefore carries about LANES x 155 wires, plus
about 90 BIST, fail and control wires: 1,020 at 6 lanes and 1,330 at
8 lanes (estimate). Outside the hub the busiest cut carries 4.5 bank buses,
about 760 wires with the same extras. The slot select is the last 2:1 stage
before the pins and sits in the channel, so no DMA words enter the band.

.. list-table:: Vertical tracks per um of band width
   :header-rows: 1

   * - Layer
     - Pitch (kit technology LEF)
     - Tracks per um
     - Kept for through wires
     - Usable per um
   * - Metal2
     - 0.48 um
     - 2.08
     - 25% (the rest for pin access and the hub's own nets)
     - 0.52
   * - Metal4
     - 0.48 um
     - 2.08
     - 60%
     - 1.25
   * - TopMetal1
     - 3.28 um
     - 0.30
     - 80% of what the straps leave
     - 0.16
   * - total
     -
     -
     -
     - 1.93

At 6 lanes the cut needs 1,020 / 1.93 = 528 um, and the band is 520 um. At
8 lanes it would need 690 um. The trial global route at 8 lanes overflowed on
3,873 vertical edges in the band (the run record on the lane count), which
agrees with this count, so the first 6-lane global route is the check of the
band's width. The flow platform's track file lays Metal2 and Metal4 at
0.42 um and TopMetal1 at 2.28 um, which gives more tracks than counted here.

The DMA channel is what remains, 323 um. Its busiest cut carries about
4.5 x 140 + 30 = 660 wires (342 um) if all slot registers sit together, and
about 370 (190 um) if each bank's slots sit at its channel's east end, where
their outputs go (estimate).

Pins
~~~~

.. list-table:: Pin sides at 6 lanes
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Placement
   * - west
     - ``vec_*``
     - 846
     - Metal3, within the middle 1.2 mm (y 662.52 to 1,862.52 um), mostly
       0.84 um apart
   * - east
     - ``dma_in_*``, ``dma_out_*``
     - 132
     - Metal3, below the FIFO stack
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_*`` under the band, ``ring_*``
       between the bank column and the FIFO stack, ``dma_clk`` and
       ``dma_rst_n`` under the FIFO stack
     - 64
     - Metal2
   * - north
     - supply taps only
     -
     -

Clock trunk
~~~~~~~~~~~

The core clock's trunk runs north from the ``core_clk`` pin under the band
to the centre of the core clock's sinks, which lies in the hub at about
mid-height, about 1.2 mm of wire north and 0.26 mm east. It runs in the
band, west of the bank column, and crosses no macro. It takes one track of
double width with free neighbours, about 1.5 um of the band's 520 um, and
four buffers in the band's rows.

Keep-out
~~~~~~~~

The chip's process monitor takes 200 x 200 um at the die's north-west corner.
The block places no rows, cells, macros, Metal1 to Metal3 routing, Metal1 to
Metal3 fill or device-layer fill (Activ, GatPoly) there. Metal5, TopMetal1
and the north supply bars may cross it. The kit's density windows are
800 x 800 um, so the keep-out is 6.25% of any window that contains it, and
the fill around it is raised to keep every window at 25% or more on each
layer. The ``vec_`` pins end at least 460 um below the keep-out.

Power grid
----------

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Shape
     - Purpose
   * - Metal1
     - rails 0.44 um on every row
     - cells
   * - Metal5
     - horizontal straps 2 um wide, one pair every 25.2 um, over the banks
     - cross the banks' Metal4 supply pins and climb to TopMetal1
   * - TopMetal1
     - vertical straps 6 um wide, one pair every 75.6 um, to the die edge
     - main distribution, joined to the rails by stacked vias
   * - TopMetal1
     - edge bars 20 um wide, 5 um apart, in the north and south die margins
     - join every tap to every strap

The FIFO macros are turned, so their Metal4 supply pins run east to west
under the TopMetal1 straps and are joined to them directly. TopMetal2
belongs to the chip. Supply enters at five taps per rail from the chip's
TopMetal2 straps, as TopMetal1 pins on the edge bars. Until the top owner
fixes them, the VDD taps are at 0.2, 0.5 and 0.8 of the die width on the
north edge and at 0.35 and 0.65 on the south edge, and each VSS tap is 40 um
east of its VDD tap. At both edges the VDD bar is the outer one. The VSS
straps end on the inner bar, and the VDD straps pass under it on Metal5
jumpers. These tap positions are frozen with the outline and given to
sign-off as the supply sources, because a grid fed over every strap shows
almost no drop.

IR estimate
~~~~~~~~~~~

The specification's limit is a static drop of 2% per rail at 1.25 times the
peak workload's power, which is 1.6% at the workload's power because static
drop is linear in current. scripts/ir_estimate.py solves the grid of each
rail as a 2-D resistive sheet on a 10 um mesh. The TopMetal1 straps conduct
north to south and the Metal5 straps west to east, each scaled by its share
of the area, and the edge bars conduct along the edges. Metal5 is spread over
the whole core in the model, where it stands for the Metal1 rails over the
rows, which conduct about as well (0.44 um every 7.56 um at 0.135 ohm per
square). The ten taps are held at the ideal supply and the current is spread
evenly over the core outside the keep-out. The sheet resistances are the
kit's technology LEF values, 0.021 ohm per square for TopMetal1 and 0.103 for
Metal5. The power is an estimate, 113 mW at the slow corner with 6 lanes:

.. list-table:: Workload power (estimate)
   :header-rows: 1

   * - Part
     - Power
     - Basis
   * - banks
     - 50.6 mW
     - 6 accesses per cycle, half reads (55.9 pJ) and half writes (66.3 pJ),
       plus 0.83 fill writes, at 120 MHz, from the macro Liberty
   * - FIFO
     - 12.8 mW
     - both halves written (35.1 pJ) and read (29.2 pJ) at 100 MHz
   * - cells, clock and wires
     - 50 mW
     - about 5,300 flops at 0.03 pJ of clock energy, the clock tree and
       about 1,300 crossbar wires of 1.5 mm, until a power analysis exists

Its output for the frozen outline (``--die-width 1867.20 --die-height
2525.04``):

.. code-block:: text

   power total 113.4 mW, 105.0 mA per rail at 1.08 V
   grid 1867 x 2525 um, step 10.0 um; TopMetal1 6.0/75.6 um, Metal5 2.0/25.2 um, bars 20.0 um
   straps, taps as points       VDD  worst  19.48 mV =  1.80 %  at x  1850 y   550 um
   straps, taps as points       VSS  worst  19.99 mV =  1.85 %  at x    10 y   470 um
   straps and edge bars         VDD  worst   7.64 mV =  0.71 %  at x  1800 y  1110 um
   straps and edge bars         VSS  worst   6.75 mV =  0.62 %  at x    50 y  1080 um
   RESULT worst drop 0.71 % against 1.6 %: PASS

Without the bars the drop is dominated by the sideways spreading from the
point taps and exceeds the limit. It also depends on the mesh, because a
point tap's drop depends on its size. With the bars it is 0.71% (0.69% on a
5 um mesh), and the worst node lies mid-height at the east or west edge.
At 8 lanes the estimate is 0.80%. The drop is an estimate, because the model
smears the straps, ignores via resistance and takes the sheet resistances at
room temperature.

The sign-off's own drop analysis feeds the routed grid from the ten taps at
the measured workload power, and it has run in every release run since run
016. The estimate above is for 113 mW, while the measured power is about
84 mW, so the measured drop is compared with the estimate scaled to that
power (0.71% times 84/113, about 0.53%):

.. list-table:: Static drop, estimate and sign-off
   :header-rows: 1

   * - Run
     - Power
     - VDD
     - VSS
     - Worst node
   * - estimate (2-D sheet)
     - 113.4 mW
     - 0.71%
     - 0.62%
     - mid-height, east or west edge
   * - 016 (release 1.0)
     - 84.27 mW
     - 0.90%
     - 0.71%
     - VDD (524, 1115), VSS (11, 983)
   * - 019 (release 1.1)
     - 83.39 mW
     - 0.82%
     - 0.71%
     - VDD (81, 1153), VSS (12, 1051)

The measured drop is about 1.6 times the scaled estimate, because the
sign-off includes the vias and the cell rails that the sheet model leaves
out, but the worst nodes lie where the model puts them, at mid-height near
the west edge, and every figure is about half the 1.6% limit.

Budgets at the slow corner
--------------------------

.. list-table:: Timing budgets (8.333 ns core period, 0.25 ns setup uncertainty, 5% derate)
   :header-rows: 1

   * - Path
     - Budget
     - Note
   * - D: SRAM clock to DOUT register
     - 8.333 - 0.25 - 6.6 x 1.05 - 0.15 setup = 1.0 ns
     - bank macros at up to 0.2 ns clock slew and 34 fF. FIFO port B leaves
       0.85 ns. The macro clock pins may arrive early, which also helps hold.
   * - S: A register to SRAM pin
     - 8.333 - 0.25 - 0.4 clock to Q - 0.53 WEN setup = 7.1 ns
     - about 3 ns of logic and up to 2 mm of wire
   * - S hold: any register to SRAM pin
     - 1.05 ns plus 0.05 ns at slow, 0.41 ns plus 0.05 ns at fast
     - long wires give it. Short paths (slot and BIST registers) need delay.
   * - X: DOUT register to reorder register
     - about 7.5 ns
     - 784 um along the channel, up to 2.2 mm along the band, 9:1 select
   * - ``vec_`` inputs to R, R to ``vec_`` outputs
     - 8.333 - 3.3 - 0.25 = 4.8 ns
     - port registers within 300 um of their pins
   * - ``dma_`` ports
     - 10 - 5 - 0.25 = 4.75 ns
     -
   * - ``ring_`` ports
     - 40 - 18 - 0.25 = 21.7 ns
     -

Testbench runs
--------------

The self-checking testbench at the top level checks every response, DMA word
and register read against a transaction-level reference model. Its monitors
run in every run: load data, order and latency, ``dma_in_ready`` and
``dma_out_valid`` low outside a job of their direction and during a reset, no
ring word passed before the first header after a ring reset, and
``vec_req_ready`` back within 8 cycles of a core reset. It has one watchdog,
and every run ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - corner turns with a fill (``dma_in_valid`` held 1), prints
       ``FIGURE vector_bits_per_cycle``, ``FIGURE load_latency_cycles`` and
       ``FIGURE dma_words_per_cycle``, and fails below 0.83 words per cycle
   * - ``test=replay``
     - 15 strides from 0 to 8190 (0, 3, 6, 9, 1536 and 2304 among them),
       same-address lanes with partial byte enables, the accept gap of ``P``
       cycles and latency ``4 + P``
   * - ``test=dma``
     - fill and drain with gaps and back-pressure, exact counts, a drain held
       by ``dma_out_ready`` low, a drain that fits in the FIFO, START and a
       second GO refused during a job, GO and status read back to back,
       COUNT 0, stride 0 and addresses above 4607, a fill beside vector
       traffic, and a ring reset after each finished job
   * - ``test=steal``
     - fixed-base loads with STEAL_AGE 0 (full vector rate, no DMA write) and
       16 (the fill completes, at most two steal cycles in a row)
   * - ``test=traces``
     - the three traces of the protocol models, each under a vector request
       in every ready cycle: a fill of one address under replayed loads of
       it (every pass at the bank pins in consecutive cycles, every fill
       write in a steal's empty cycle, all lanes on the address with one
       word), a drain beside back-to-back stores at STEAL_AGE 1 and 4, and a
       fill of stride 9 into one bank at STEAL_AGE 1 and 13. The bench
       derives every offer from the bank and FIFO pins by the rule of
       section Forced steal, a drain's from the latest start that fits. It
       fails a word served before its offer or more than STEAL_AGE + 8
       cycles after it, a bank left idle while its slot is offered, a low
       ready cycle of a steal that the offers do not call for or that is
       missing where they do, and more than two empty cycles in a row
   * - ``test=ring``
     - register map, hop counts, done frames, idle cycles inside frames,
       back-to-back frames, a ring reset released inside a frame, and a
       frame right after a ring reset. From release 1.2 it also requires ID
       0x564D0206 and STEAL_AGE 16 after power-up and after a ring reset
   * - ``test=resets``
     - ring reset during a fill and after it, core and dma reset in
       mid-fill and mid-drain, a ring reset at 21 offsets after a GO, and a
       core reset just after a GO, all beside vector traffic. From release
       1.2 it also requires STEAL_AGE 16 after the ring reset during a fill
   * - ``test=bist_banks``
     - passing runs, START and status read back to back, a fault in each
       bank, two faults, a ring reset during BIST, and a ring reset after
       each passing run
   * - ``test=bist_fifo``
     - a fault on each port of each FIFO macro, START refused during a fill
       and GO during BIST, START during stride-0 loads, dma reset during the
       bank phase and during port A, core reset during port A, and START
       while dma reset is held
   * - ``test=random`` (seeds 1 and 2)
     - random vector traffic and DMA jobs with random STEAL_AGE against the
       model
   * - ``test=steal_default`` (from release 1.2)
     - two fills of 36 words at stride 9 into one bank, each started without
       a write of STEAL_AGE under a vector request in every ready cycle that
       keeps the bank busy: one after power-up beside loads at stride 9, and
       one after STEAL_AGE was written to 0 and the ring reset, beside
       fixed-base loads as in trace 3. Every word must be served within 16 + 8 cycles of
       its offer, with the other rules of ``test=traces``. On release 1.1's
       RTL the run fails on that bound

The macro models of the testbench assert the macros' own rules: no access in
the cycle before or after a BIST_EN change, and no input change within
1.05 ns after an enabled clock edge. Each finished BIST run must enable every
macro port once and make exactly 10,240 accesses on it.

Three netlist checks run on the routed netlist, each after its bad case has
been seen to fail: ``make scan-check`` shifts a pattern through all ten
chains, ``make xcheck`` releases every reset from an unknown state and
requires every control output to be known, and ``make bist-netlist`` runs
BIST passing and with faults in three macros.
