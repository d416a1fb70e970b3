Lane count from the trial synthesis
===================================

The requirements accept 6 to 8 lanes after trial synthesis and plan about
30,000 placed cells. The first full-size synthesis and placement were made
with 8 lanes. Two further syntheses of the same RTL with the top parameter
set to 7 and 6 gave the cell counts below, at the slow corner with the
functional constraints.

=====  ================  ===========  =========  ===============  ================
LANES  synthesis cells   logic cells  flops      cell area (um2)  placed cells
=====  ================  ===========  =========  ===============  ================
8      32,357            29,547       5,801      533,247          40,281
7      30,722            28,190       5,557      505,851          not placed
6      27,851            25,481       5,313      475,483          not placed
=====  ================  ===========  =========  ===============  ================

Placement at 8 lanes added 8,780 buffers, 753 tie cells and 485 spare cells
to the synthesized netlist, a factor of 1.245. With the same factor, 7 lanes
would place about 38,200 cells and 6 lanes about 34,700, so 6 lanes come
nearest the planned 30,000. LANES is therefore 6 (``VECTOR_LANES`` in the
package). Throughput becomes 6 x 64 = 384 bits per core cycle, and the
specification's throughput goal of 512 bits per cycle, which assumes 8
lanes, stays on the pending list until it is restated for 6 lanes.

Six lanes also relieve the west band. The trial global route at 8 lanes left
7,443 gcell edges over their adjusted capacity, 3,873 of them vertical in the
band and about 1,000 at the west channel mouths, where the crossbar buses run.

The 7 and 6 lane figures are synthesis only (runs 002 and 003 in the run
table); the placed count at 6 lanes is an estimate until the next placement.
