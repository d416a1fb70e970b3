Global route overflow in the band and channel 3
===============================================

The placed design at 6 lanes, with its clock trees, was routed globally with
the layer adjustments of the trial route (0.65 on Metal2, 0.5 on Metal3 and
0.15 above). It left 9,243 gcell edges over their adjusted capacity. The
router reported that every one of them still had free tracks, so the
overflow was against the adjustment and not against the metal.

Cause
-----

Two things added up. First, the adjustment of 0.65 took two thirds of the
Metal2 tracks, and Metal2 is one of the three vertical layers that carry the
crossbar buses along the band:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       732626        241308          67.06%
   Metal4     Vertical       739070        590559          20.09%
   TopMetal1    Vertical     115296         69708          39.54%

Second, at a placement density of 0.6 the hub was packed to 45 to 60% in
the middle of the band (100 um bins), while the band below 500 um and
above 2,000 um stayed empty. The dense hub spends its own Metal2 on pin
access, and most of the vertical overflow lay in the band between 800 and
1,800 um.

Fix
---

The adjustments were set to 0.3 on Metal2 and Metal3 and 0.15 from Metal4
up, and placement now runs at a density of 0.45 with routability-driven
inflation. Wider mouth blockages (60 um at 25% in place of 40 um at 50%)
were tried as well and made things worse: the placement lost 0.76 ns of
setup slack and the overflow rose to 1,228 edges, so that change was not
kept.

=================================================  ===============  ===========
Setting                                            overflow edges   placed WNS
=================================================  ===============  ===========
density 0.6, adjustment 0.65 / 0.5 / 0.15          9,243            +0.124 ns
density 0.6, adjustment 0.3 on every layer         4,639            +0.124 ns
density 0.45 and routability, 0.3 on every layer   3,013            +0.124 ns
the same, 0.3 on Metal2 and Metal3, 0.15 above     705              +0.124 ns
the same, wider mouth blockages                    1,228            -0.637 ns
=================================================  ===============  ===========

What is left
------------

After the fix 705 to 836 edges stay over (836 in the committed flow,
where the grid change moved the placement a little). Almost all of them lie
in channel 3, between banks 5 and 6, at its west mouth (x 500 to 575 um)
and in its middle (x 950 to 1,100 um), and along the pin edges of both
banks. The cells in that channel are mostly unnamed synthesis logic whose
inputs come from the DMA window registers (``u_dma_bridge.u_window.row_q``
and ``data_q``) and from the lane buses. The placer pulls the bank input
multiplexers next to the macro pins, so the full lane buses, not the
84-wire bank buses, enter the channel mouths. Moving that logic back into
the band, by a region on the multiplexers or by keeping their hierarchy
through synthesis, is the next step and was not tried.

Detailed routing was run despite this overflow (``GLOBAL_ROUTE_ARGS=
-allow_congestion``) and finished with no violations, which suggests that
the remaining overflow is within the adjustment's reserve. The run still
counts as a miss against the rule that detailed routing starts only from
a global route without overflow.
