Observation XORs placed at the macro pins
=========================================

Run 010 showed why the observation taps could not simply be moved onto the
macro pin nets: synthesis and placement leave the XOR cells of the
observation parity a long way from the macros. Measured on the global
route of run 009, the first XOR of each tapped net lay 25 to 825 um from
the pin that it watches, about 300 um in the middle. Moving the input alone
hung that distance on the pin net.

Commit ``aea3b70`` moves an XOR only where every one of its inputs can go
onto a pin net of the same macro, through an even number of inverters, and
then places the XOR at the middle of those pins. Legalization puts it in
the channel beside them, and the XOR's own output, which feeds the next
level of the parity tree and is used only in test mode, takes the long
wire. The step runs after the repairs at global route and in each ECO
round. At global route it moved 200 XORs of the 350 that tap buffered
nets. The other 150 have an input that cannot be moved, for example a
mask byte enable that feeds eight pins, and they stay as they were.

Run 011 is that commit from the placement of run 009, which it shares, to
the filled GDS and the full sign-off in both modes
(``signoff run signoff/vmem.toml --record``, 10 cores, 47 minutes).

Stages
------

================  ===========  ==========  ===============================
Stage             setup WNS    hold WNS    notes
================  ===========  ==========  ===============================
placement         +0.080 ns                the same as run 009
clock trees       +0.855 ns    +0.100 ns   the same as run 009
global route      +0.119 ns    +0.101 ns   after repair and the XOR moves
                                           (run 009: +0.883 ns)
detailed route    -0.674 ns    +0.053 ns   corner extraction
repair round 3    +0.048 ns    +0.052 ns   nothing over a limit
sign-off          +0.163 ns    +0.031 ns   slow setup, fast hold
================  ===========  ==========  ===============================

The setup loss at global route was not traced to a single path. The worst
path at sign-off is of the same kind as in run 009, from the DMA bridge's
bank select to port B's word register.

Nets that no scan flop observes, counted by tracing each macro pin net's
fan-out to a scan flop in the final netlist:

=========================  ==============  ==============
Pins                       run 009         run 011
=========================  ==============  ==============
bank ``A_DIN``             330 of 576      88 of 576
bank ``A_BM``              390 of 576      390 of 576
bank ``A_ADDR``            54 of 81        24 of 81
FIFO ``A_DIN``             63 of 64        1 of 64
FIFO ``B_DIN``             52 of 64        6 of 64
FIFO ``A_ADDR``            18 of 18        15 of 18
FIFO ``B_ADDR``            18 of 18        3 of 18
=========================  ==============  ==============

Sign-off
--------

The verdict is ``SIGNOFF OPEN``: 27 checks pass, and the two that fail
(TopMetal2 density and the throughput goal of 8 lanes) are on the pending
list. Equivalence of the final netlist with the RTL passes, so the moves
left the logic as it was.

::

   slack  setup/func/slow_1p08V_125C: 0.1628 ns, u_dma_bridge.push_bank_q[0] to u_dma_bridge.u_dma_fifo.u_port_b.din_q[19]
   slack  hold/func/fast_1p32V_m40C: 0.03058 ns, u_port_a.addr_q[14] to u_sram_high.u_macro/A_ADDR[5]
   ir     drop/VDD: 0.8687 % (at most 1.6), 9.38 mV
   ir     drop/VSS: 0.72222 % (at most 1.6), 7.8 mV
   power  total: 83.84 mW on the run test=workload, mode func, corner slow_1p08V_125C
   lvs    top/vmem: compared 218722 instances, 42953 nets and 1044 ports
   drc    rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Setup slack at the slow corner fell from +0.471 to +0.163 ns against run
009, and the run was kept for the observed nets. Metal densities stay
between 38.61% (TopMetal1) and 50.03% (Metal5). DRC ran without the kit's
extra rules.

Project checks
--------------

The scan shift, the four-state reset and BIST on the final netlist pass,
each after its bad case failed, and so does the floorplan check. The
physical check misses only on global route overflow (533 areas, 682
tracks). The clock report is the same as run 009's. The scan capture check
still misses the FIFO address case. The pin net at the low FIFO macro's
``A_ADDR[3]`` is driven by a hold delay cell from port A's address
register, and the parity takes the same register bit through an inverter
of its own, so no XOR input can move onto the pin net without changing the
logic::

   scan_response: fifo_addr: not seen in 32 patterns (0 bits differ only in unknowns)

Distinct inputs
---------------

The step first counted an XOR's candidate moves against its number of
inputs without checking that the moves named different inputs, so an XOR
whose one input was reached from two pins and whose other input from none
would have passed. The step now also requires distinct inputs. The flow
rebuilt with that check from the same placement gave a final netlist and
DEF equal byte for byte to run 011's, so the case did not occur there.
