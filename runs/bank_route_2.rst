bank_route_2: the bank rebuilt from synthesis with the macro gaps and a balanced tree
=====================================================================================

This run rebuilt the bank from synthesis at commit 9799343 (``make BANK=build/bank_v2
bank-finish bank-views``, the same stages as ``make bank-finish``) after five
changes that the first routed bank and its sign-off run called for.

* The ager no longer loads its timer with 65,535 when it is stopped in a
  visit's cycle. Synthesis gave 19,020 cells, 1 more than before.
* The two mapping macros of each column stand 2.16 um apart over a hard
  blockage. The router now ends with no marker (four before).
* Scan chains start and end on ungated flops, which the two-opt pass keeps in
  place. A chain head behind a clock gate had set the port skew of 72 ps.
* The clock tree stage delays the ungated register tree until its flops meet
  the mean of the gated ones. Clock gates are clustered within 50 um, as
  registers are, in place of four to a buffer across 168 um.
* The hold margin is 25 ps in place of 15 ps, and the electrical repair at
  global route keeps a slew margin of 20% in place of 10%.

Port skew
---------

With the tree as built, 2,999 of the 3,761 flops sit behind clock gates, and
those set the tree's mean. The 762 ungated flops, which include every port
register, came 30 ps earlier at the tree stage, and 59 ps earlier at sign-off,
so 99 of the 223 port registers missed the 50 ps port skew limit on the first
rebuild (``pin_event_credit`` at 207 ps against a mean of 266 ps). The stage
now measures both means, averaged over the slow and fast corners, and puts
BUFx4 cells ahead of the root of the ungated tree:

::

   branch means: gated 208.7 ps (2999), ungated 178.4 ps (762)
   branch means: gated 207.2 ps (2999), ungated 197.7 ps (762)
   branch means: gated 207.2 ps (2999), ungated 217.3 ps (762)
   ungated delay buffers 2, -10.0 ps behind the gated mean

Each buffer adds about 20 ps, so the ungated flops end 10 ps after the gated
mean. The port skew item then passes at every corner.

Hold margin
-----------

The first rebuild kept +4.6 ps of hold slack at the fast corner, under the 4 to
6 ps that flat timing takes from a block. Detailed routing had taken about
10 ps from the slack that the repair at global route left, so the margin went
from 15 to 25 ps. The tree stage then inserted 8,000 hold buffers in place of
4,522, most of them on scan inputs, and the utilisation rose from 52.9% to
53.8%, inside the 53% +- 3 points of the plan.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - tree, before repair
     - tree, repaired
     - global route
     - final, extracted
   * - setup slack, slow
     - +32 ps
     - +5 ps
     - +1 ps
     - +4 ps
     - +16 ps
   * - hold slack, fast
     - -12 ps
     - -57 ps
     - +16 ps
     - +21 ps
     - +14 ps
   * - mean clock insertion, slow and fast
     - ideal
     - 284, 169 ps
     - 282, 168 ps
     - 295, 177 ps
     - 273, 165 ps
   * - cells
     - 18,837
     - 19,787
     - 28,014
     - 28,420
     - 28,420
   * - cell area
     - 3,046.5 um2
     - 3,219.7 um2
     - 3,819.5 um2
     - 3,852.8 um2
     - 3,852.8 um2
   * - utilisation, with taps and macros
     - 51.0%
     - 51.6%
     - 53.7%
     - 53.8%
     - 53.8%

The router ended with no violation. The six chains hold 626 or 627 flops each
and 5,475 um of scan wire. The floorplan check now holds the stacked macros of
both levels 1 to 3 um apart. It passed on the placed bank and top, and failed
on copies of them with the macros moved back to abut (four bank columns, the
FIFO pair).

Sign-off
--------

The whole run (``signoff run signoff/cgn_bank.toml -D bank=build/bank_v2
--record``) gave SIGNOFF OPEN with 25 checks passed, and the same again with
the tree at commit ``fd31b2b`` (the log writer's changes, which the bank's
bench also runs). Both open checks stand in the pending list:

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
   * - ir
     - drop/VDD, drop/VSS
     - 1.36% and 1.24% at the bitmap SRAM, at most 1%
   * - electrical
     - slew/func/FF, slew/shift/FF
     - 7 pins at up to 324 ps, at most 320 ps

Against the first routed bank (``bank_route_1``):

.. list-table::
   :header-rows: 1

   * - figure
     - bank_route_1
     - bank_route_2
   * - setup slack, SS
     - +24.8 ps
     - +16.2 ps
   * - hold slack, FF
     - +1.6 ps
     - +14.1 ps
   * - clock insertion (mean, SS)
     - 248 ps
     - 273 ps
   * - clock skew
     - 132 ps
     - 92 ps
   * - port skew (limit 50 ps)
     - 72 ps
     - 16 ps
   * - router markers
     - 4
     - 0
   * - cells, cell area
     - 24,730, 3,579 um2
     - 28,420, 3,853 um2
   * - utilisation
     - 52.8%
     - 53.8%
   * - IR drop
     - 28.6% (three feed points a net)
     - 1.36% (242 feed points a net)
   * - mutants, all and control
     - 23 of 30, 18 of 20
     - 26 of 30, 18 of 20

The drop is read with the bank fed where the top's M7 straps cross its M6
straps, 242 points a net, which is how the top feeds it. The worst spot is
the bitmap SRAM's supply bars on the south edge, which the macro grid joins
only through the M5 straps that cross the macro. The drop map was not studied
further in this run. The seven slow pins at the fast corner are loads
of one BUFx10 (``place2814``) that drives 56 pins, so a fanout limit in the
repair should clear them.

Not done in this run: the drop at the bitmap SRAM, the few pins over the slew
limit at the fast corner, and a tree whose gated branches are balanced by the
tree builder itself (the bank's clock skew stays near 140 ps).
