top_route_2: the top rebuilt on the final bank views
=====================================================

This run rebuilt the top from synthesis at commit 9799343 (``make
TOP=build/top_v2 BANK=build/bank_v2 finish-top``, the same stages as ``make
finish-top``) on the LEF, Liberty and GDS of ``bank_route_2``. The spine RTL
has one change since ``top_route_1``: the log writer takes the channel reset
one register later everywhere but in ``b_ready``. The flow changes are the gap
between the two log FIFO macros, a buffer beside every data port, a repair
that goes on past its buffer limit, and a 20% slew margin at global route.

Clock tree trials
-----------------

Two tree settings were tried on a placement of the same netlist
(``build/top_trial``, with the previous bank views) and dropped:

* Clustering the clock gates within 50 um (``-macro_clustering_max_diameter
  50``, with and without ``-balance_levels``) cut the register skew after the
  tree from 142 to 117 ps, but the tree stage then ran into the repair's
  buffer limit (RSZ-0060) with 9,386 hold buffers. The same limit was reached
  with the stock setting on the new placement, where the log writer's flops
  came 80 ps after the mean at the fast corner, so the repair now goes on past
  the limit and the repair at global route finishes the job.
* ``repair_clock_nets -max_wire_length 50`` after the tree, aimed at the
  lite_clk pins, raised the register skew to 163 ps and the insertion to
  732 ps, and moved two bank pins 26 ps apart.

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
     - -93 ps
     - -181 ps
     - -177 ps
     - -182 ps
     - -193 ps
   * - hold slack, fast
     - -15 ps
     - -101 ps
     - +6 ps
     - +7 ps
     - -13 ps
   * - clk register mean, slow
     - ideal
     - 532 ps
     - 530 ps
     - 544 ps
     - 536 ps
   * - clk insertion and skew (flow report)
     - ideal
     - 632, 115 ps
     - 630, 115 ps
     - 645, 108 ps
     - 636, 116 ps
   * - cells
     - 23,890
     - 25,562
     - 34,559
     - 34,963
     - 34,963
   * - cell area
     - 4,337.9 um2
     - 4,642.3 um2
     - 5,300.5 um2
     - 5,335.7 um2
     - 5,335.7 um2

The bank pins sit at 307 to 310 ps, and with the bank's own 255 ps (its slow
view) the bank flops meet the spine's register mean within 6 ps. The router
ended with no violation, and the marker between the log FIFO macros is gone.
The GDS holds the four bank GDS copies.

The worst setup path runs from ``log_bvalid`` and ``log_bresp`` through the
writer's error term into ``aw_valid`` and ``issued``. The error must stop an
issue in the same cycle, since no burst may follow an error response, and
synthesis folds that late term about 13 gates deep into the issue logic. The
path needs a structural fix (the error term applied last, after a cut that
synthesis keeps). A ``keep`` attribute on the other terms was tried and did
not hold the cut.

Sign-off
--------

The whole run (``signoff run signoff/cgn_top.toml -D bank=build/bank_v2 -D
top=build/top_v2 --record``) gave SIGNOFF FAIL with 20 checks passed, among
them drc (on 323 of 1,612 windows), lvs, crossings, equiv, rtl, coverage
(99.6% of lines, 99.3% of branches) and the mutants (27 of 30, 19 of 20).

* structure failed on the 23 log AW outputs that the specification fixes
  (AWLEN, AWSIZE, AWBURST, AWADDR[9:0]) and on the four byte-offset bits of
  the register addresses, which the design does not decode. Both are now
  listed under ``[[allow]]`` with their reason, and the check passed when run
  again.
* gatesim failed every run on the routed netlist at the first BREADY check.
  The cause was a race between two processes of the bench, which Verilator
  ordered differently from one build to another (see the verification
  note). After the fix the bench passed on the RTL and gatesim 24 of 24 on
  both netlists, and power and ir could run: 249.2 mW.
* ir: 15.8% on VDD and 16.4% on VSS against 2%, worst at ``u_bank2``, with
  the supplies fed at 100 um bumps, VDD and VSS on alternate sites. The
  project's own script reads 14.9% and 10.9% on the same feed. At 1.6 W/mm2
  the budget asks for each rail's bumps about 50 um apart, which is a change
  to the bump plan and is left open.
* slack, clocks and electrical are open: setup -193 ps (the writer's error
  term above), hold -13 ps at FF on 37 endpoints, lite_clk pin slew 134 ps on
  35 pins, and 39 slew misses at SS up to 445 ps in the north pin band.
* routing failed only on the pending row for the FIFO seam, which no longer
  has a marker, and levels failed because the log writer was edited in the
  tree while the run went on.

Flat timing and the flat clock report (``make -f scripts/checks.mk
flat-timing clock-report``, on the netlists and SPEF that both runs
exported) read:

::

   FAIL setup func slow: WNS -197.1 ps, TNS -657.6 ps, 23 failing endpoints
   FAIL hold func slow: WNS -6.5 ps, TNS -19.4 ps, 6 failing endpoints
   FAIL hold func fast: WNS -13.0 ps, TNS -196.7 ps, 53 failing endpoints
   PASS setup shift slow: WNS 6308.6 ps
   FAIL hold shift slow: WNS -8.0 ps, TNS -19.1 ps, 6 failing endpoints
   clk: 22104 sinks, 38 of them SRAMs
   FAIL clk insertion: 639.0 ps, limit 600 ps
   FAIL clk skew: 118.4 ps (520.6 to 639.0), limit 100 ps
   FAIL lite_clk insertion: 619.0 ps, limit 600 ps
   PASS lite_clk skew: 75.8 ps (543.2 to 619.0), limit 100 ps

The first flat run failed its parasitics check on 1,941 drivers without
parasitics. These were the tree builder's dummy loads and four unread inputs,
whose nets have no load, so the check now leaves drivers without a load out
and still fails on a SPEF that does not match (95,748 drivers, in
``own-checks-test``).
