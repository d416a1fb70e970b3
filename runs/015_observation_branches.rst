Every branch of a split pin net observed
========================================

Run 012 left 96 of the 1,397 driven macro input pin nets without a path to
a scan flop (``make pin-observation``): 91 mask pins, 4 bank data pins and
one FIFO address pin. Traced net by net on run 012's final database, they
have one cause. Moving an observation tap onto a pin net that already feeds
eight pins gives it a ninth load, over the cell library's fanout limit of 8,
so the repair behind the move splits the net into two buffered branches and
the tap stays on one of them. The mask pins come eight to a byte enable, so
they are hit most.

A tap can only watch one net, so each further branch P is now folded into
the tap's parity as tap XOR (P XOR S), S being the net where the two
branches part (the specification, section Test). P XOR S is constant, so
the logic and the equivalence with the RTL are unchanged, and single faults
on P, on S and on the tap's branch each flip the observed parity. Where P
itself already feeds eight pins, a copy of its driver first takes half of
them, and both halves are folded. Any gate whose output reaches observation
flops alone may take the fold, which also reaches the FIFO address net,
whose parity synthesis had merged into AND-OR gates.

Four orders were tried at global route, all from run 012's synthesis at 8
threads in copies of the tree. Repairing timing after every step (the
moves, then the folds), as run 012 did after the moves alone, resized
hundreds of cells each time and moved the congestion: overflow after repair
rose from run 012's 504 areas and 606 tracks to 647 and 807, and to 773 and
930 once the split drivers were added. Repairing only the folds' wires and
leaving their timing to the routed repair gave 561 and 686, but the routed
repair then ended 0.072 ns short on an observation path through a fold. The
kept order moves the taps, repairs the wires, folds the branches, repairs
their wires, and repairs timing once behind all of it. The routed rounds
keep their order (moves, repair, folds, repair), since their repairs are
local.

====================================  ==========  ===========  ============  =============  ==========
Figure                                run 012     every step   every step,   wires only,    kept order
                                                               split         timing later
====================================  ==========  ===========  ============  =============  ==========
overflow after repair                 504 / 606   647 / 807    773 / 930     561 / 686      598 / 735
setup at global route (ns)            +0.457      +0.574       +0.158        -0.126         +0.139
setup after the routed repair (ns)    +0.048      +0.049       +0.034        -0.072         +0.180
hold after the routed repair (ns)     +0.072      +0.067       +0.068        +0.053         +0.052
unobserved driven pin nets            96          23           6             not counted    0
====================================  ==========  ===========  ============  =============  ==========

Overflow is given as congested areas over tracks, and the slacks after the
routed repair are the flow's own (``build/flow/reports/eco_after.txt``),
which read lower than sign-off's. With the kept order every driven macro
input pin net reaches a scan flop. The 128 FIFO mask pins, which are tied
high, remain, and the specification's Test section lists them as faults
that no test reaches. The kept order leaves 94 more congested areas than
run 012. The variants spread from 561 to 773 areas on small changes to the
repair, so the figure follows the repair's choices more than the folds'
few wires, but it is worse, and the overflow row stays on the pending list
with its cause from run 014.
