Observation taps moved onto the macro pin nets (not kept)
==========================================================

The observation parity next to each macro watches the nets that synthesis
connects to the macro's input pins. Repair then puts buffers, inverter pairs
and hold delay cells between the tapped net and the pin, and the nets after
them are not observed by scan capture. On the routed netlist of run 009 the
capture check missed its FIFO address case for that reason::

   scan_response: fifo_addr: not seen in 32 patterns (0 bits differ only in unknowns)

Run 010 tried to close this in the flow. It started from the placement of
run 009, at the same commit with one flow edit left uncommitted: after the
repairs at global route and in each ECO round, a step walked back from every
``A_``/``B_`` data, mask and address pin of every macro through buffers,
delay cells and inverters, and moved the XOR inputs of each net with an
even number of inverters to the pin's own net. Logic is unchanged by such a
move. Moving the inputs only after detailed routing was tried first: 586
inputs moved, 1,214 nets had to be routed again, and the router stopped with
1,308 markers and shorts that extraction refused (RCX-0577).

With the move at global route and again in each ECO round, routing closed
with no marker, and the nets that no scan flop observes dropped as below
(counted by tracing each pin net's fan-out to a scan flop in the final
netlist).

=========================  ==============  ==============
Pins                       run 009         run 010
=========================  ==============  ==============
bank ``A_DIN``             330 of 576      3 of 576
bank ``A_BM``              390 of 576      129 of 576
bank ``A_ADDR``            54 of 81        0 of 81
FIFO ``A_DIN``             63 of 64        14 of 64
FIFO ``B_DIN``             52 of 64        1 of 64
FIFO ``A_ADDR``            18 of 18        12 of 18
FIFO ``B_ADDR``            18 of 18        0 of 18
=========================  ==============  ==============

The XOR cells stay where they were placed, so every moved input adds wire
to a macro pin net. Slack at global route fell from +0.883 to +0.411 ns, and
each ECO round made setup worse (-0.020, -0.139 and -0.241 ns on the flow's
own extraction). Sign-off's slack and electrical checks
(``--only slack,electrical``) then gave::

   PASS  slack        39 of 39 items passed
   figures: period_ns=8.333 setup_slack_ns=0.25809 hold_slack_ns=0.01769
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[3].u_bank.u_sram.u_macro/A_DIN[57] 0.6267 ns (at most 0.5952)

The edit was not kept: it costs 0.47 ns of setup at global route and
breaks the slew limit on a bank data pin, and buffering that pin would put a
buffer after the tap again. The full sign-off was not run on it. A move
that also places each XOR cell next to the pin it watches, or a repair that
buffers only ahead of the tapped net, has not been tried.
