top_route_3: the top with the log writer's issue cut
=====================================================

``top_route_2`` missed setup by 193 ps from ``log_bresp`` and ``log_bvalid``
into the log writer's ``aw_valid`` and ``issued``. An error response must stop
a burst issue in its own cycle, so the term comes straight from the port, 500
ps into the cycle. Synthesis had folded it about 13 gates deep into the issue
logic (through the ring room test and the burst counts). A ``keep`` attribute
on the other terms did not hold a cut, and ``keep_hierarchy`` on a small
module did not survive elaboration. The writer now forms every other term in
``issue_ready`` and joins the error term in a kit AND2 cell (``u_issue_gate``),
which synthesis cannot fold across, as it already cannot for the clock gate's
kit cell. The bench passed 12 of 12 on the new RTL, and the four-state check
has its own model of the cell.

This run rebuilt the top from synthesis at the same flow as ``top_route_2``
(``make TOP=build/top_v3 BANK=build/bank_v2 finish-top``) on the
``bank_route_2`` views. Synthesis gave 22,759 cells, 406 more than before.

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
     - +3 ps (-93)
     - -107 ps (-181)
     - -7 ps (-177)
     - -13 ps (-182)
     - -39 ps (-193)
   * - hold slack, fast
     - -15 ps
     - -93 ps
     - +8 ps
     - +4 ps
     - -24 ps (-13)
   * - clk register mean, slow
     - ideal
     - 549 ps
     - 546 ps
     - 559 ps
     - 536 ps
   * - bank clock pins, slow
     - ideal
     - 306 ps
     - 306 ps
     - 314 ps
     - 330 to 334 ps
   * - cells
     - 24,169
     - 25,857
     - 34,496
     - 34,922
     - 34,922

Figures in brackets are those of ``top_route_2``. The router ended with no
violation. The setup miss left at the end is no longer the writer's issue
logic (see below).

At the tree stage the bank pins met the spine's register mean within 7 ps
(bank flops at 306 + 255 ps against 546 ps). After detailed routing and
extraction the bank pins came 25 ps later and the register mean 10 ps
earlier, so the banks' flops now clock about 50 ps after the spine's, which
the flat clock report shows as 134 ps of skew. The balance of the bank branch
is set at the tree stage on estimated wires and is not checked again after
routing.

Sign-off
--------

The whole run (``signoff run signoff/cgn_top.toml -D bank=build/bank_v2 -D
top=build/top_v3 --record``) gave SIGNOFF FAIL with 24 checks passed, drc among them (on its sampled
windows). The drop failed outright because it had no pending row when the run
started; it is listed now. The bench, gatesim
(24 of 24 on both netlists), coverage, mutants (27 of 30, 19 of 20), structure, equiv,
rtl, crossings, power, lvs and the sdc and exception checks passed. Open:

.. list-table::
   :header-rows: 1

   * - check
     - top_route_2
     - top_route_3
   * - setup, SS
     - -193 ps, log_bresp into ``issued``
     - -40 ps, scan ports in the functional mode
   * - hold, SS and FF
     - -10 ps, -13 ps
     - -42 ps, -24 ps (80 endpoints at FF)
   * - lite_clk pin slew, TT
     - 134 ps on 35 pins
     - 163 ps on 29 pins
   * - pin slew, SS
     - 39 pins up to 445 ps
     - 38 pins up to 420 ps
   * - IR drop, 100 um bumps
     - 15.8%, 16.4%
     - 15.8%, 16.4%

The writer's issue paths now meet setup. The worst setup paths left are scan
ports, which the functional mode times with the same 500 ps budget as every
other port: a bank's scan output to the top's ``scan_out`` pin across half
the die, and ``scan_in[24]`` into a chain head. The worst hold paths run from
the packet inputs into the inbound pipe and from the completion buffer into
the bank links' scan inputs.

The project's own scripts on these builds:

::

   FAIL setup func slow: WNS -42.6 ps, TNS -267.7 ps, 21 failing endpoints
   FAIL hold func slow: WNS -24.0 ps, TNS -140.2 ps, 11 failing endpoints
   FAIL hold func fast: WNS -23.9 ps, TNS -275.1 ps, 77 failing endpoints
   PASS setup shift slow: WNS 6334.7 ps
   FAIL hold shift slow: WNS -20.8 ps, TNS -84.7 ps, 8 failing endpoints
   FAIL hold shift fast: WNS -15.1 ps, TNS -75.5 ps, 12 failing endpoints
   FAIL clk insertion: 663.6 ps, limit 600 ps
   FAIL clk skew: 134.4 ps (529.2 to 663.6), limit 100 ps
   FAIL lite_clk insertion: 626.3 ps, limit 600 ps
   PASS lite_clk skew: 96.7 ps (529.6 to 626.3), limit 100 ps
   PASS vt-mix cgn_top: SLVT 5.5% of 34945 cells
   scan-shift: 46 passed, 0 failed

Hold repair after routing
-------------------------

A first hold repair on the routed top locked the routed cells, read extracted
wires into both corners, ran ``global_route -start_incremental`` and
``repair_timing -hold`` with a 10 ps margin, destroyed the wires of the
touched nets and routed again. The repair found 785 endpoints and inserted 805
buffers (1,750 nets), but the router reported broken connectivity against its
guides on many untouched nets (``checkConnectivity break``) and crashed.

The second attempt (``make eco-top``, ``flow/cgn_top/eco.tcl``, run with
``TOP=build/top_v3 BANK=build/bank_v2`` at eight threads) makes the same
repair and then routes every signal net again on a new global route, in about
18 minutes. On the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - routed (top_route_3)
     - after the repair
   * - setup slack, slow
     - -46 ps
     - -17 ps
   * - hold slack, slow and fast
     - -47 ps, -30 ps
     - -6 ps, -6 ps
   * - cells
     - 34,922
     - 35,808 (886 new)
   * - router violations
     - 0
     - 0

The repaired database has not been through fill, GDS and sign-off, so none of
the figures in the README come from it.

Not done in this run: sign-off of the repaired top, a bank branch balanced
on routed wires, the lite_clk tree near the north pins, and the bump plan.
