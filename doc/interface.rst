Vector memory interface
=======================

The block has four groups of ports: the vector port on ``core_clk`` for the
DSP core, the DMA stream on ``dma_clk`` for the fabric, the register ring on
``ring_clk``, and the test ports. This page gives what you see at each of
them, fully enough to verify from. The address map, the replay passes and the
load latency are defined in the plan, sections Address map and replay rule
and Pipeline and latency, and are not repeated here.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``dma_clk``, ``ring_clk``
     - in
     - 1 each
     -
     - rated 120 MHz, 100 MHz and 25 MHz, asynchronous to each other
   * - ``core_rst_n``, ``dma_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - asynchronous
     - active low, asserted asynchronously, synchronized inside
   * - ``vec_req_valid``
     - in
     - 1
     - core
     - request present
   * - ``vec_req_ready``
     - out
     - 1
     - core
     - request taken at this edge if valid, driven from a register
   * - ``vec_req_write``
     - in
     - 1
     - core
     - 1 store, 0 load
   * - ``vec_req_base``
     - in
     - 13
     - core
     - element address of lane 0, taken modulo 4608
   * - ``vec_req_stride``
     - in
     - 13
     - core
     - element stride, unsigned, taken modulo 4608
   * - ``vec_req_wdata``
     - in
     - 64 x LANES
     - core
     - store data, lane ``L`` in bits ``64L+63`` to ``64L``
   * - ``vec_req_wstrb``
     - in
     - 8 x LANES
     - core
     - byte enables, bit ``8L+k`` enables bits ``64L+8k+7`` to ``64L+8k``
   * - ``vec_rsp_valid``
     - out
     - 1
     - core
     - one-cycle pulse per load
   * - ``vec_rsp_rdata``
     - out
     - 64 x LANES
     - core
     - load data, lane 0 in the low bits, defined only while
       ``vec_rsp_valid`` is 1
   * - ``dma_in_valid``, ``dma_in_ready``, ``dma_in_data``
     - in, out, in
     - 1, 1, 64
     - dma
     - fill words from the fabric
   * - ``dma_out_valid``, ``dma_out_ready``, ``dma_out_data``
     - out, in, out
     - 1, 1, 64
     - dma
     - drain words to the fabric
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
     - in
     - 1, 1, 16
     - ring
     - ring words from the previous node, first marks a header
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - out
     - 1, 1, 16
     - ring
     - ring words to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers and clocks the
       observation flops
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     -
     - chains 0 to 7 on ``core_clk``, 8 on ``dma_clk``, 9 on ``ring_clk``

Each clock may run below its rated frequency, in any ratio to the others.
Hold each reset for at least five cycles of the slowest clock that it
reaches: ``core_clk`` and ``dma_clk`` for ``core_rst_n`` and ``dma_rst_n``,
and ``ring_clk`` for ``ring_rst_n``.

In the functional mode ``scan_en`` and ``scan_mode`` must be 0.
``scan_out`` is 0 in the RTL, because the chains are stitched after
synthesis.

Vector port
-----------

A request transfers at a rising edge of ``core_clk`` at which
``vec_req_valid`` and ``vec_req_ready`` are both 1. The requester must keep
valid and every field stable until the transfer. After it accepts a request
of ``P`` passes, ``vec_req_ready`` is 0 for the next ``P - 1`` cycles, so
one-pass requests run back to back at one per cycle. Ready is also 0 in the
cycle left empty by a forced steal, while BIST runs, and while the core logic
is in reset.

A store writes each lane's element with its byte enables and gives no
response. A load gives exactly one ``vec_rsp_valid`` pulse that carries all
lanes. Responses come in request order and cannot be back-pressured. Every
load has the latency given in the plan, section Pipeline and latency. DMA
traffic, stores and forced steals never delay it.

DMA stream
----------

Both links are valid/ready streams. A word transfers at a rising edge of
``dma_clk`` at which valid and ready are both 1. ``dma_out_valid`` and
``dma_out_data`` are held while ``dma_out_ready`` is 0.

A job is started by GO on the ring. Word ``k`` (``k`` = 0 to COUNT - 1) of a
job belongs to element address ``a_k = (START + k * STRIDE) mod 4608``.

- Fill (DIR 0). ``dma_in_ready`` is 1 only while a fill job is running and
  fewer than COUNT words have been accepted. Exactly COUNT words are
  accepted, and word ``k`` is written to ``a_k`` with all bytes. The job ends
  when its last word has been written into its bank. Words presented outside
  a fill job are never accepted.
- Drain (DIR 1). Exactly COUNT words appear on ``dma_out``, in the order
  ``a_0``, ``a_1`` and so on. Each word is read from its bank at some cycle
  between GO and its transfer, possibly before earlier words of the job. The
  job ends only when its last word has been transferred on ``dma_out``.
  ``dma_out_valid`` is 0 outside a drain job.
- COUNT 0 ends the job at once with DONE and WORDS 0, and no word moves.
- Addresses wrap. If ``a_k`` repeats within a job (STRIDE 0, or COUNT above
  4608), a fill leaves the later word in memory and a drain returns the
  word again.
- ``dma_in_ready`` and ``dma_out_valid`` are also 0 while either
  ``core_rst_n`` or ``dma_rst_n`` is asserted and until both have been
  released, and while the FIFO macros are under test.

The job uses the START, STRIDE, COUNT, DIR and STEAL_AGE values captured at
GO. Writing these registers during a job affects only the next job.

Register ring
-------------

A ring word is ``ring_*_data`` (16 bits) with ``ring_*_valid`` and
``ring_*_first``. A frame is three valid words: a header with first = 1,
then data word 0 (bits 15:0 of the register value) and data word 1
(bits 31:16). Idle cycles (valid 0) may fall between the words of a frame.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - hop count
   * - 11
     - 1 write, 0 read
   * - 10
     - done
   * - 9:8
     - 0
   * - 7:0
     - register address

Every valid word in appears as a valid word out one ``ring_clk`` cycle later,
with first copied, so ``ring_out`` follows ``ring_in`` by one cycle. The node
changes frames as follows:

.. list-table:: Node action
   :header-rows: 1

   * - Header in
     - Header out
     - Data words out
   * - done 1
     - unchanged
     - unchanged
   * - done 0, hop above 0
     - hop decremented
     - unchanged
   * - done 0, hop 0, write
     - done set
     - unchanged, and the register is written with them
   * - done 0, hop 0, read
     - done set
     - replaced by the register's value

A write takes effect when its data word 1 has arrived. A read takes all
32 bits in the cycle in which its data word 0 passes the node. Writes to
read-only and unmapped addresses are ignored (done is still set), and reads
of unmapped addresses return 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - constant
     - [31:16] 0x564D, [15:8] version 2, [7:0] LANES (0x564D0206 at 6 lanes)
   * - 0x01
     - DMA_START
     - RW
     - 0
     - [12:0] START
   * - 0x02
     - DMA_STRIDE
     - RW
     - 0
     - [12:0] STRIDE
   * - 0x03
     - DMA_COUNT
     - RW
     - 0
     - [12:0] COUNT
   * - 0x04
     - DMA_CTRL
     - RW
     - 0
     - [0] GO (writing 1 starts a job, reads 0), [1] DIR (0 fill, 1 drain).
       GO starts the job with the DIR written with it. A refused GO leaves
       DIR unchanged
   * - 0x05
     - STEAL_AGE
     - RW
     - 16
     - [7:0] core cycles a slot may wait before a forced steal, 0 never
   * - 0x06
     - DMA_STATUS
     - RO
     - 0
     - [0] BUSY, [1] DONE, [2] ABORTED, [3] REFUSED, [4] LOST, [28:16] WORDS
   * - 0x08
     - BIST_CTRL
     - RW
     - 0
     - [0] START (writing 1 starts BIST, reads 0)
   * - 0x09
     - BIST_STATUS
     - RO
     - 0
     - [0] BUSY, [1] DONE, [2] PASS, [3] ABORTED, [4] REFUSED, [26:16] FAIL_MAP
   * - 0x0A
     - BIST_FAIL
     - RO
     - 0
     - [8:0] row, [19:16] macro index, [31] valid

Unlisted bits read 0.

The table gives release 1.2. Releases 1.0 and 1.1 have version 1 in ID
(0x564D0106 at 6 lanes) and reset STEAL_AGE to 0. On them a job that starts
before software writes STEAL_AGE has no forced steals, and it can wait
without bound behind traffic that keeps its bank busy (the plan, section
Forced steal). Read the version field of ID to tell the releases apart. If
your software must also run on release 1.0 or 1.1, write STEAL_AGE before the
first GO.

Commands and status
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - DMA_STATUS
     - BIST_STATUS and BIST_FAIL
   * - GO or START accepted
     - BUSY 1, DONE, ABORTED, REFUSED, LOST and WORDS 0, in the same ring
       cycle
     - BUSY 1, DONE, PASS, ABORTED, REFUSED, FAIL_MAP and BIST_FAIL 0, in
       the same ring cycle
   * - GO or START refused
     - REFUSED 1, nothing else changes
     - REFUSED 1, nothing else changes
   * - job or run ends
     - BUSY 0, DONE 1, WORDS = COUNT
     - BUSY 0, DONE 1, PASS, FAIL_MAP and BIST_FAIL valid
   * - aborted by a core or dma reset
     - BUSY 0, ABORTED 1, WORDS 0
     - BUSY 0, ABORTED 1, PASS 0
   * - command in flight when the core was reset, from its data word 1
       until the node has seen the core take it, at most 4 ``core_clk`` and
       3 ``ring_clk`` cycles later
     - BUSY 0, ABORTED 1, LOST 1
     - BUSY 0, ABORTED 1

GO is refused while a DMA job or BIST is busy. START is refused in the same
cases. A result is taken from the core only if it carries the toggle of the
latest command, so a late completion of an older command never changes the
status.

FAIL_MAP bit ``b`` is bank ``b`` (0 to 8), bit 9 the FIFO's low-half macro
and bit 10 its high-half macro, either port. PASS is 1 only if FAIL_MAP is 0.
BIST_FAIL holds the first failure seen: its macro index (0 to 10, as in
FAIL_MAP) and row, with the lowest index when several macros fail in the same
cycle. Port B of the FIFO macros is tested with the banks, before port A.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lanes of one store on one address
     - written in lane order, so byte by byte the highest lane whose byte
       enable is set wins
   * - lanes of one load on one address
     - every such lane returns the same word
   * - store, then a later load of the same address
     - the load returns the stored bytes, and the old value in bytes whose
       enable was 0
   * - load, then a later store of the same address
     - the load returns the old value
   * - two stores to one address
     - the later request wins byte by byte
   * - vector access and DMA word on one address
     - order free: the result is that of the two accesses in either order,
       each access whole
   * - DMA slot and a lane wanting one bank in one cycle
     - the lane wins and the slot waits, the vector port is never slowed
       except by a forced steal
   * - two words of one DMA job on one address
     - in job order
   * - BIST START during vector traffic
     - requests accepted up to the sixth ``core_clk`` edge after the
       ``ring_clk`` edge that takes START's data word 1 complete normally,
       all passes included, before BIST touches a macro. After that, none is
       accepted until BIST ends
   * - BIST START during a DMA job, GO during BIST
     - refused (REFUSED in the status of the refused command)
   * - memory contents after BIST
     - undefined, BIST overwrites them
   * - ring frame cut by ``ring_rst_n``
     - not passed on. A GO or START whose data word 1 arrived in the
       ``ring_clk`` cycle before ``ring_rst_n`` asserts may have run. BUSY
       shows such a job while it runs. The ring master retries cut frames,
       so such a job can run twice, and a drain then sends its words twice.
       The same holds for a frame cut further round the ring after this node
       ran it
   * - ring frames during a core or dma reset
     - passed and executed normally

A forced steal makes ``vec_req_ready`` 0 for one cycle between two requests,
never between the passes of a replayed request, so no DMA slot can write an
address in the middle of a load that reads it. A steal that arrives during a
replay waits for its last pass. At most two steal cycles follow each
other. A steal never changes data or order.

Resets
------

No port accepts a transfer while the logic behind it, or across the FIFO, is
in reset. The memory contents survive every reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - While asserted and in flight
     - First cycle after release
   * - ``core_rst_n``
     - ``vec_req_ready`` and ``vec_rsp_valid`` are 0. A load in flight gets
       no response. A store in flight is written for none, some or all of
       its lanes, and no other address changes. The DMA job and BIST abort,
       the FIFO empties, the DMA ports go to 0. Ring frames still pass
     - ``vec_req_ready`` rises by the fourth rising edge of ``core_clk``
       after the release. A request at the first edge with ready 1 is
       served normally with the old memory contents. The DMA ports stay at
       0 until the next GO
   * - ``dma_rst_n``
     - ``dma_in_ready`` and ``dma_out_valid`` are 0. The job aborts, the
       FIFO and the window empty, and BIST aborts. Fill words already
       written stay, a word in flight is written to its own address or not
       at all. The vector port runs on at full rate
     - no word is accepted or offered until a new job starts, and the
       aborted job is never resumed. A GO is then served normally
   * - ``ring_rst_n``
     - ``ring_out_valid`` is 0. A job or BIST run whose GO or START data
       word 1 arrived at least four ``core_clk`` cycles before the assertion
       carries on undisturbed. A job or run that ends before the release
       leaves the status at its reset value
     - headers are handled from the third rising edge of ``ring_clk``
       after release, and a frame whose header comes earlier is dropped
       whole. Words are dropped until the next header. The registers hold
       their reset values, and BUSY shows the core's state in every read
       that the node handles. A running job's
       completion is then reported normally, and no command is ever
       repeated

A GO or START written while the core logic is in reset is refused. One in
flight to the core when it is reset is lost, as in the last row of the
status table. A GO while ``dma_rst_n`` is asserted ends as ABORTED with
WORDS 0.
