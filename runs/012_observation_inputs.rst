Observation inputs on the pin nets, with repair behind the moves
================================================================

Run 011 moved an observation XOR onto the macro pin nets only where every
one of its inputs could go there. That left 150 XORs in place: those whose
input net repair had split into several buffered branches (a byte enable
that feeds eight mask pins), those with an input from the parity tree
itself, and those that the path reached through an odd number of
inverters. It also left the FIFO address case of the scan capture check
unseen, because synthesis had merged part of the FIFO's address parity into
AND-OR gates that share the port's address inverters.

Commit ``108909e`` widens the step:

* an input whose net feeds several branches goes onto the branch with the
  most nets between it and the pin;
* an input from another XOR of the tree may stay, since its net is used in
  test mode only, and the XOR moves to the pins of its other inputs;
* an odd number of inverters turns the XOR into an XNOR, or back;
* other gates whose output reaches observation flops alone, and XORs that
  cannot move whole, keep their place and move each input that needs no
  inverter onto the pin net;
* repair runs again after every move, at global route and in each ECO
  round, because the moves leave long test-mode nets that the observation
  flops still time in the functional mode.

The first trial moved the gates without the repair behind them and lost
0.66 ns of setup at global route on an observation path through XNORs with
0.8 ns slews. A second trial stopped in the ECO stage with a moved XNOR that
the router could not reach: the ECO rounds locked every cell whose master
was unchanged, so a gate moved to the pins was never legalized and stayed
over the macro. The rounds now lock only cells with the same master and
place. A trial that also kept the FIFO's observation parity as a module of
its own in synthesis gave a different placement with 2,385 congested areas
before repair and -2.28 ns at global route, and was dropped.

Run 012 is commit ``108909e`` from synthesis to the filled GDS (8 threads,
about 7 minutes) and the full sign-off in both modes
(``signoff run signoff/vmem.toml --record``, 10 cores). Synthesis and
placement are those of run 011. A trial build from the same files in
another folder gave a final netlist and DEF equal byte for byte.

Stages
------

================  ===========  ==========  ===============================
Stage             setup WNS    hold WNS    notes
================  ===========  ==========  ===============================
placement         +0.080 ns                as run 011
clock trees       +0.855 ns    +0.100 ns   as run 011
global route      +0.457 ns    +0.094 ns   236 XORs moved whole (3 turned
                                           to XNOR), 124 single inputs
                                           (run 011: +0.119 ns)
ECO round 1       -0.280 ns    +0.072 ns   17 more single inputs
ECO round 2       +0.048 ns    +0.072 ns   nothing over a limit
sign-off          +0.101 ns    +0.054 ns   slow setup, fast hold
================  ===========  ==========  ===============================

Pin nets that reach no scan flop's D pin (``make pin-observation``):

=========================  ==============  ==============
Pins                       run 011         run 012
=========================  ==============  ==============
bank ``A_DIN``             88 of 576       4 of 576
bank ``A_BM``              390 of 576      91 of 576
bank ``A_ADDR``            24 of 81        0 of 81
FIFO ``A_DIN``             1 of 64         0 of 64
FIFO ``B_DIN``             6 of 64         0 of 64
FIFO ``A_ADDR``            15 of 18        1 of 18
FIFO ``B_ADDR``            3 of 18         0 of 18
=========================  ==============  ==============

The FIFO macros' ``A_BM`` and ``B_BM`` pins, 128 in all, are tied high by
tie cells in both runs, and no scan flop sees them.

Sign-off
--------

The verdict is ``SIGNOFF OPEN``: 27 checks pass, and the two that fail
(TopMetal2 density and the throughput goal of 8 lanes) are on the pending
list. The full run took 54 minutes. Equivalence of the final netlist with
the RTL passes, so the moves and the XOR and XNOR swaps left the logic as it
was.

::

   slack  setup/func/slow_1p08V_125C: 0.10103 ns, u_dma_bridge.push_bank_q[0] to u_dma_bridge.u_dma_fifo.u_port_b.din_q[19]
   slack  hold/func/fast_1p32V_m40C: 0.053949 ns, u_port_a.din_q[40] to u_sram_high.u_macro/A_DIN[8]
   ir     drop/VDD: 0.86981 % (at most 1.6), 9.39 mV
   ir     drop/VSS: 0.72407 % (at most 1.6), 7.82 mV
   power  total: 84.3 mW on the run test=workload, mode func, corner slow_1p08V_125C
   lvs    top/vmem: compared 218928 instances, 43711 nets and 1044 ports
   drc    rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The worst setup path is the same as in run 011, 0.062 ns shorter of slack.
Metal densities are between 38.66% (TopMetal1) and 50.06% (Metal5). DRC
ran without the kit's extra rules. Before this run, the DRC check alone
(``--only drc``) was run again on run 011's GDS with the same sign-off
version, and gave the same TopMetal2 result.

Project checks
--------------

The scan capture check now passes: all four planted faults are seen,
the FIFO address case among them, and the bank 5 pin fault that is only
reported is seen as well::

   scan_response: fifo_addr: seen at pattern 1, chain 8 shift-out bit 205 of 623 (u_dma_bridge.u_dma_fifo.u_port_a.g_macro[0].u_observe.observe_q[2]$_DFF_P_), 1 expected and 0 unloaded; 13 bits in 13 of 32 patterns
   scan_response: demonstration bank5_pin: seen at pattern 1, chain 6 shift-out bit 462 of 571 (g_bank[5].u_bank.observe_q[0]$_DFF_P_), 0 expected and 1 unloaded; 26 bits in 26 of 32 patterns
   scan_response: PASS, every one of 4 faults seen and the good run repeated

The scan shift, the four-state reset and BIST on the final netlist pass,
each after its bad case failed, and so does the floorplan check. The
physical check misses only on global route overflow, 504 areas over the
adjusted capacity by 606 tracks (run 011: 533 and 682). The clock report is
the same as run 011's, with bank 0's macro clocked 0.036 ns after its DOUT
registers at the slow corner.

The 91 mask nets that stay unobserved are the branches of byte enables
that repair split into two or more buffered nets; each parity input can
watch one branch. The four data nets and the one FIFO address net were not
traced further.

The ECO stage now also deletes the reports of an earlier run's later
rounds when it starts (commit ``a16cd8a``). Rebuilt from that commit, the
final netlist, DEF and GDS are equal byte for byte to run 012's.
