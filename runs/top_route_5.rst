top_route_5: the trunk and slice clock stage on the new grid
============================================================

The first full pass left clk at 664 ps of insertion and 134 ps of skew
through both levels, against 600 and 100 ps, and lite_clk at 626 ps with
163 ps of pin slew by the north pins. The top's tree builder placed the banks
at the end of a deep tree (bank pins at 306 ps at the tree stage, 330 ps once
routed) and the lite_clk leaves far from their registers.

A clock stage of the project's own (commit e7eb890, ``flow/cgn_top/clock_trunk.tcl``)
lays a two-stage trunk from the clk pin to a tap in the middle of the four
bank pins, a matched branch to each bank pin and a three-level distribution
to eight spine slices, and leaves the tree builder only the slice register
trees and gated subtrees. Trunk, bank branches and distribution are routed
at double width and spacing on M4 to M7. lite_clk gets leaf buffers beside
its register groups. The budget, from the tree stage at the slow corner: tap
net at 180 ps, bank pins at 227 ps, bank internal 254.5 ps from the view's
midpoints, spine slice nodes at 370 to 381 ps and the spine flops' mean at
514 ps.

On the ``top_route_3`` placement (the old grid) it reached, at global route:

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder
     - trunk and slices
   * - bank pins, SS
     - 314 ps
     - 195 ps
   * - spine flops' mean, SS
     - 595 ps
     - 475 ps
   * - flat estimate, view min to max: insertion, skew
     - 643 ps, 132 ps
     - 507 ps, 116 ps
   * - lite_clk mean, SS
     - 623 ps
     - 496 ps
   * - lite_clk and clk pin slew, TT
     - 171 ps (28 pins), 83 ps (3 pins)
     - 21 ps, 45 ps
   * - setup, SS
     - -67 ps
     - -84 ps

This run took the stage, with lite_clk aimed 50 ps ahead of clk and the
chains restitched, onto the ``top_route_4`` placement (the new grid), by hand
with the Makefile's settings (``build/top_v5/run.sh``). The tree stage gave
bank pins at 229 ps, the spine flops' mean at 479 ps, setup +14 ps and hold
+8 ps after repair, 32,057 cells. Global route then ended with congestion:

::

   M2    13.08%   overflow 18
   M4    10.68%   overflow 78
   M6     5.50%   overflow 47
   Total 15.27%   overflow 149
   [ERROR GRT-0116] Global routing finished with congestion.

The grid of ``top_route_4`` has 0.544 um M7 straps every 5.4 um over the
banks, and the stage's double-width clock nets run on M4 to M7 across the
same channels. The flow keeps the tree builder's stage (commit d25f20c). The
next attempt should keep the non-default rule to M5 and M6 in the spine and
find the overflow's place in the congestion report before it changes
anything. The flat skew cannot reach 100 ps from the top alone in any case:
the bank's own flops spread over 115 ps at the slow corner in its view.
