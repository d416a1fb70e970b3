Protocol models
===============

The ordering and replay rules of the vector port and the DMA window are
checked on two Murphi models before and beside the RTL. The message model
treats the request unit, the banks, the reorder register, the bridge and the
two link partners as separate state machines that exchange messages at any
relative speed. The pipeline model steps R, A, S, D and X one core cycle at a
time, with the pass mask, the DOUT registers, the reorder register and two
window slots per bank. Both models check the same properties, and every
message or access that a state does not expect is an error.

Running the models
------------------

You run both models with ``make model``. It needs ``rumur`` (Debian package
``rumur``) and a C compiler, and it is not part of CI. The target generates
each verifier in ``build/model/``, compiles it with ``cc -O2 -mcx16`` and runs
it under a limit of 300 seconds (``MODEL_LIMIT``). A run passes only if the
verifier exits with 0, reports no error and prints its state count, so an
error, a time-out or a missing summary fails the target. Each run prints one
line, for example::

   model: messages passed, 12686574 states, 40703848 rules fired in 31s.

The pipeline model is run once per DMA job kind (fill or drain, job stride 1
or 0), because all four together exceed the limit on a loaded machine. The
target turns off the other kinds in a copy of the model in ``build/model/``.
You can run the whole pipeline model at once by compiling
``murphi/vmem_pipeline.m`` as it is. Use ``MODEL_THREADS`` to set the threads
of each verifier (12 by default).

Model size
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Models
   * - Banks
     - 9 (3 squared)
     - 4 (2 squared)
   * - Lanes
     - 6 (6 to 8 allowed)
     - 3
   * - Rows per bank, elements
     - 512, 4,608
     - 1, 4
   * - Data
     - 64 bits with byte enables
     - 1 bit at address 0, address and reader tags elsewhere
   * - Strides
     - all
     - 1 (one pass), 2 (two passes, lanes 0 and 2 on one address), 0 (three passes on one address)
   * - Window slots per bank
     - 2
     - 2
   * - DMA job
     - any START, STRIDE, COUNT up to 4,607
     - STRIDE 1 or 0, COUNT 0 or 2 and START 3 in the pipeline model, COUNT 3 and START 0 or 3 in the message model
   * - FIFO depth
     - 512
     - 1
   * - STEAL_AGE
     - 0 to 255
     - 1 in the pipeline model, 0 or 1 in the message model

The bank count is the square of a prime, as 9 is, so the models keep all
three classes of the design's pass rule: a stride coprime to the bank count
takes one pass, a stride that is a multiple of the prime but not of its square
takes ``ceil(LANES/prime)`` passes with a partial last pass, and a multiple of
the bank count takes ``LANES`` passes. Four banks is the smallest such count.
Three lanes is the smallest lane count with a partial last pass (2 + 1) and
with fewer lanes than banks, so that a one-pass request leaves a bank idle for
the window, as 6 lanes in 9 banks do. Rows take no part in any collision,
because a bank decides ownership and every lane on one bank is served in its
own pass, so the models have one row per bank.

Data is reduced in the usual way for order checks. Only address 0 holds a
data bit, because every rule is the same under a shift of all addresses.
Every other word carries its address and the lane or DMA word that read it,
so a word that reaches the wrong lane, slot or FIFO place is seen. A store
writes one bit to each lane on address 0, the highest lane the bit and the
lower lanes its inverse, so a store served out of lane order leaves the wrong
value.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - at most one access per bank in each cycle (lanes of the pass and the slot grant together), and the slot only on a bank that no lane uses
   * - Lane order
     - no lane is served while a lower lane on the same address is unserved
   * - Response order and data
     - every response is compared with a queue of the outstanding loads: each lane carries its own address and reader, address 0 carries the value of the latest earlier store, and lanes on one address carry the same word
   * - Latency (pipeline model)
     - a load of ``P`` passes responds exactly ``4 + P`` cycles after its accepting edge
   * - Replay and ready
     - no request reaches the request register while a replay is still using A
   * - Forced steal (pipeline model)
     - the S stage has no lane two cycles after the low ready cycle of a steal
   * - DMA words
     - a fill word is written once, into its own bank, in job order on one address, and a job ends with every word written; a drain word leaves in address order with the address of its index
   * - DMA progress
     - with STEAL_AGE nonzero no bank's oldest waiting slot waits more than STEAL_AGE + ``LANES`` + 2 cycles (pipeline model) or STEAL_AGE + ``LANES`` bank cycles (message model)
   * - Deadlock
     - every state has a successor that changes it (the verifier's stuttering check)

Vector and DMA accesses to one address are not ordered against each other.
A fill write to address 0 therefore makes the expected value of every load in
flight unknown, and only lanes on one address are still compared with each
other.

Message model
-------------

``murphi/vmem_messages.m`` has these state machines and messages:

.. list-table::
   :header-rows: 1

   * - Unit
     - States
     - Messages in
     - Messages out
   * - Core
     - credit held or not, queue of outstanding loads
     - credit, response
     - request
   * - Request unit
     - FREE, BUSY (pass mask), OWING (bubble owed)
     - request, steal
     - pass, bubble, credit
   * - Banks
     - memory
     - pass or bubble, one per bank cycle
     - read words to the reorder register and the drain slots
   * - Bridge
     - slots WAITING, READING, HOLDING, age of each bank's oldest waiting slot
     - fill words from the FIFO, grants
     - steal, drain words to the FIFO
   * - Link partners
     - words sent or taken
     - drain words
     - fill words

The request, credit, steal and pass messages and both FIFO sides run at any
relative speed. The read data, the response and the slot grants have no
back-pressure in the design, so they are delivered within the bank cycle. A
bank cycle without a waiting pass is an empty cycle. The model explores
12,686,574 states.

The message model leaves out the cycle timing (latency is not checked), the
BIST entry and exit, resets, and the clock-domain crossing of the FIFO
pointers. Store byte enables are all set.

Pipeline model
--------------

``murphi/vmem_pipeline.m`` follows the plan, section Pipeline and latency,
edge by edge. The request register computes the pass count from the stride
and holds ready low for ``P - 1`` cycles. A holds the request with its pass
mask and presents one pass per cycle, the lowest unserved lane of every bank.
The SRAM edge reads before it writes, the DOUT register takes the read a cycle
later, and X places each read into the reorder register or into its drain
slot two cycles after the grant. The bridge grants each bank's oldest waiting
slot where no lane of the S-stage pass uses the bank. The FIFO passes words
without latency, and the fill partner presents a word in every cycle.

.. list-table:: States explored by ``make model``
   :header-rows: 1

   * - Run
     - States
     - Rules fired
   * - messages
     - 12,686,574
     - 40,703,848
   * - pipeline, fill jobs of stride 1
     - 1,550,398
     - 54,275,872
   * - pipeline, fill jobs of stride 0
     - 467,428
     - 14,674,976
   * - pipeline, drain jobs of stride 1
     - 884,426
     - 52,563,172
   * - pipeline, drain jobs of stride 0
     - 691,672
     - 40,612,424

The run times are 30 to 200 seconds each on a shared 15-core machine under
load, so each run stays within the limit. To fit, the pipeline model was cut
down. It has jobs of two words, no store with a byte enable off, a fixed job
START and one STEAL_AGE value, and it does not model BIST, resets, the FIFO
read latency or the crossing of the FIFO pointers. STEAL_AGE 0 is covered by
the message model only. A second forced steal within one job is reachable
only in jobs whose words share a bank, because two words in different banks
enter the window together and one bubble serves both.

Findings
--------

**A bank cycle between two passes of a replay breaks lanes on one address.**
If any cycle without a pass falls between two passes of a replayed load, a
slot of the bank that the load is using can be served in it. When that slot
is a fill word for the load's address, the lanes before the gap return the old
word and the lanes after it return the DMA word. The interface requires every
lane of one load on one address to return the same word, and a vector access
and a DMA word on one address to act whole in either order. The message model
found this trace (fill job START 3, STRIDE 1, STEAL_AGE 1, so word 1 is
address 0)::

   fabric sends word 0 (address 3) and word 1 (address 0, data 1)
   core loads base 0, stride 2: lanes 0 and 2 on address 0, 2 passes
   bank cycle: pass 0 reads lanes 0 and 1, bank 3 writes word 0
   bank cycle without a pass: bank 0 writes word 1, address 0 becomes 1
   bank cycle: pass 1 reads lane 2
   response: lane 0 returns 0, lane 2 returns 1

Both models therefore present the passes of one replay in consecutive cycles,
and a forced steal takes its empty cycle between two requests. The request
unit keeps a steal pending through the low ready cycles of a replay and
leaves empty the first cycle in which ready would have been 1. The request
unit's RTL first held back the next pass of a replayed request by one cycle
for a steal, which lets this trace happen. It now keeps the steal through the
replay and takes it between requests, as the models do.

**A steal can arrive while a bubble is still owed.** The first steal can be
taken by the request unit during a replay, its slot can then be served by an
idle bank, and a second bank's oldest slot can reach STEAL_AGE before the owed
bubble has left. The message model stopped on this second steal as a message
that the OWING state did not expect::

   drain job START 0, STRIDE 1, STEAL_AGE 1
   bank cycle: a store of base 0, stride 1 uses banks 0 to 2,
     word 0 (bank 0) waits, steal raised
   request unit, BUSY with a store of base 3, takes the steal (pending)
   bank cycle without a pass: word 0 read, the steal re-arms
   request unit issues the store's only pass and owes the bubble
   bank cycle: the pass uses banks 3, 0 and 1, word 1 (bank 1) waits,
     second steal raised

A second steal while one is pending is merged with it, because the one empty
cycle serves the oldest waiting slot of every bank. The bridge raises a steal
when any bank's oldest waiting slot has waited STEAL_AGE cycles and no steal
of its own is outstanding. It re-arms after a cycle in which every bank with a
waiting slot was served.

**The testbench run of the traces found two more points in the RTL.** The
run ``test=traces`` of the testbench builds each trace above on the RTL
with a vector request in every ready cycle. Its first run failed at
STEAL_AGE 1 with four empty cycles in a row::

   forced steals held vec_req_ready low for 4 cycles in a row, up to cycle 981

The bridge restarted every age after each pulse and pulsed again while the
first empty cycle was still on its way to S. At STEAL_AGE 1 it therefore
pulsed in every cycle until the aged slot was served. It now pulses once and
re-arms after a cycle in which every offered slot was granted, as the models
do, and the run passes. The same run showed that a drain slot is offered to
its bank only once the bank's previous word has left its return register.
The message model frees a drain slot when its word enters the FIFO and does
not model that register, so in the RTL the age of a drain slot counts from
its offer. The plan gives the cycle of every offer (section Forced steal),
and the testbench times each slot from it.

Decisions
---------

The models fix these points, which the interface leaves open:

- The age of a slot counts from the cycle in which it becomes its bank's
  oldest waiting slot. A younger slot of the same bank cannot be served
  before it, so its own age would raise steals that serve the older slot.
- The window takes at most one word per cycle, in job order, into a bank with
  a free slot. A drain slot is freed only when its word enters the FIFO, so
  the slots themselves put drain words back into address order.
- With STEAL_AGE nonzero, a bank's oldest waiting slot is served within
  STEAL_AGE + ``LANES`` + 2 core cycles: one cycle for the pulse, up to
  ``LANES - 1`` low ready cycles of a replay, and two cycles for the empty
  cycle to reach S. With 6 lanes this is STEAL_AGE + 8. The model found a
  counterexample at one cycle less, so the bound is exact.

Fault runs
----------

Each model was run once with a deliberately wrong rule, in a copy in
``build/model/``, to show that its properties fail.

.. list-table::
   :header-rows: 1

   * - Model
     - Wrong rule
     - Caught by
     - States
   * - pipeline
     - a slot is granted even where a lane uses the bank
     - two accesses to one bank in one cycle
     - 2,878
   * - pipeline
     - ready is low for ``ceil(P/2) - 1`` cycles instead of ``P - 1``
     - request register overrun during a replay
     - 856
   * - pipeline, fill of stride 1
     - the steal takes a low ready cycle of a replay
     - steal bubble reaches S with a lane in it
     - 339,423
   * - pipeline, fill of stride 0
     - the bridge never re-arms its steal within a job
     - a forced steal serves every waiting slot in time
     - 466,868
   * - pipeline, fill of stride 1
     - the progress bound is one cycle shorter
     - a forced steal serves every waiting slot in time
     - 175,917
   * - messages
     - the request unit serves the highest unserved lane of a bank first
     - lane served ahead of a lower lane on its address
     - 98
   * - messages
     - the core keeps its credit after sending a request
     - request arrives while the request unit holds another
     - 47
   * - messages
     - a bank cycle without a pass may fall inside a replay
     - lanes on one address return different words
     - 151,776
   * - messages
     - the progress bound is one bank cycle shorter
     - a forced steal serves every waiting slot in time
     - 1,095,432

The never-re-armed steal was also run on fill jobs of stride 1, where it was
not caught (1,550,398 states), because both words of such a job are served by
the first bubble.
