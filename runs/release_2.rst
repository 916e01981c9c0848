release_2: make signoff from a clean checkout (release 1.0)
==========================================================

``make signoff`` started in a fresh clone with an empty build folder at
commit ``eddab0d``, eight threads, at 17:44. The clone moved forward four
times while it ran, each time for the repair after routing or the pending
list, and the last steps ran by hand:

=======  ==========  ==================================================================
time     commit      what changed and what ran
=======  ==========  ==================================================================
17:44    eddab0d     synthesis to routing of the bank
18:12    8b3146d     the repair starts the incremental global route ahead of the clock
                     cuts; the bank's repair, finish, GDS and views, and the top to
                     routing
19:20    d9b2151     the clock cuts repeat until no flop lies 50 um from its driver; the
                     top's repair, finish, GDS, views, the hand-off, and the bank's
                     sign-off
20:04    faaff5f     empty pending list; the bank's sign-off failed LVS, the top's was
                     stopped
20:13    5340c11     an unchanged database is passed on as it came; the bank's repair,
                     finish, GDS and views again, the top's GDS streamed again, both
                     sign-offs side by side, the scan flush, the own scripts
=======  ==========  ==================================================================

The stages before the repair after routing have the same inputs at every
commit. The top's repair and finish were kept at ``5340c11`` (``make -o``),
since the script differs from the one they ran only in the branch for an
unchanged database, which the top does not take. The four-state check ran at
``faaff5f`` on RTL that no later commit changes.

The bank's LVS failure
----------------------

::

   FAIL  lvs          6 of 7 items passed, 252 s
           fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 32.445 um, on M2 at 9.114 49.797 um

The bank's repair found nothing to change, and wrote the database back after
the extraction at its start, which drops the router's patches. The finish
streamed that database, and two M2 patches were missing. The repair now
copies an unchanged database through; its output is byte-identical to the
routed database, and the bank's LVS passed.

Flow
----

Both levels rebuilt to the figures of the builds ``bank_route_8`` and
``top_route_7``, stage by stage, up to the top's global route:

=====================  ==============================  ==============================
stage                  ``cgn_bank``                    ``cgn_top``
=====================  ==============================  ==============================
global placement       identical, 18,835 cells         identical, 22,466 cells
placement repair       identical, 19,071 cells         identical, 25,297 cells
tree                   identical, 25,308 cells         identical, 30,331 cells
global route           identical, 25,606 cells         33,150 cells (33,154), setup
                                                       +6 ps (+4 ps)
routing                0 violations                    0 violations
repair after routing   no change                       19 Vt swaps, 4 clock drivers, 4
                                                       clock cuts, 199 hold buffers
final                  +16 ps setup, +8 ps hold (FF)   +2 ps setup, +6 ps hold (FF)
=====================  ==============================  ==============================

The bank's tree database is byte-identical to ``bank_route_8``'s. The top's
placement repair mirrored 11,273 instances, as in ``top_route_7``, but its
database differs, and the difference reached global route (four cells). That
is the mirroring step's own variation (``flow_merge_1``).

The top's repair after routing::

   CLOCK_SLEW split clkbuf_leaf_split_net6907: 2 of 4 loads,  74 um from the driver
   CLOCK_SLEW split clkbuf_leaf_split_net6907: 2 of 2 loads,  70 um from the driver
   CLOCK_SLEW split clknet_2_0__leaf_u_registers.response_clk: 2 of 5 loads,  135 um from the driver
   CLOCK_SLEW split clknet_2_0__leaf_u_registers.response_clk: 3 of 3 loads,  52 um from the driver
   VT_PASS setup 1 endpoints 6 worst 11.8 ps
   [INFO RSZ-0032] Inserted 199 hold buffers.
   ROUTER_VIOLATIONS 0
   FIGURES stage 5_2_eco ... setup_slack_slow_ns 0.002 ... hold_slack_slow_ns 0.008 hold_slack_fast_ns 0.006 cells 33353

From global route to the final database the top's mean ``clk`` arrival fell
from 543.3 to 522.7 ps, against 543.4 to 536.9 ps in ``top_route_7``, and the
FIFO macros came with it (540.6 to 498.9 ps), while the bank pins moved only
from 315 to 309 ps. Routing and the repair's second routing both lie between
those figures; which clock nets changed was not traced.

Sign-off
--------

::

   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank's figures equal those of ``bank_route_8``: setup +15.5 ps, hold
+6.8 ps, clock skew 69.7 ps, drop 0.73%, 25,606 cells. The top's first
sign-off ran side by side with the bank's and failed only its levels check::

   FAIL  levels       0 of 1 items passed, 0 s
           fail cgn_bank: no run of its own has judged this GDS; see 'signoff help levels'

The bank's run had emptied its folder when the top's started, and its report
with the same GDS hash came 14 minutes later. That run also counted the top's
power without the banks (24.5 mW, drop 0.91%). The top's sign-off was run
again alone and passed: setup +1.6 ps, hold +5.6 ps at FF and +7.5 ps at SS in
both modes, clock pin slew 56.8 ps at TT, port skew 39.2 ps, 247.5 mW, drop
0.94%, DRC and LVS clean.

Own scripts
-----------

The flat runs read the outputs of the first top sign-off, whose inputs are
the same as the second's.

::

   PASS setup func slow: WNS 1.6 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func slow: WNS 7.5 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func fast: WNS 4.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS setup shift slow: WNS 6390.2 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift slow: WNS 31.1 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift fast: WNS 4.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   FAIL clk insertion: 611.7 ps, limit 600 ps
   FAIL clk skew: 112.8 ps (498.9 to 611.7), limit 100 ps
   PASS lite_clk insertion: 596.8 ps, limit 600 ps
   PASS lite_clk skew: 5.2 ps (591.6 to 596.8), limit 100 ps
   PASS vt-mix cgn_bank: SLVT 9.0% of 25606 cells (LVT 23292, RVT 0, SLVT 2314), limit 35.0%, from build/cgn_bank/6_final.odb
   PASS vt-mix cgn_top: SLVT 5.0% of 33376 cells (LVT 31720, RVT 0, SLVT 1656), limit 35.0%, from build/cgn_top/6_final.odb
   PASS utilisation cgn_bank: 53.0%, target 53% +- 3 points, from build/cgn_bank/6_final.odb
   PASS ir-drop cgn_top VDD: 7.07 mV, 1.01% of 0.7 V, share 2.0%
   PASS ir-drop cgn_top VSS: 6.43 mV, 0.92% of 0.7 V, share 2.0%
   own-checks: 4 passed, 1 failed
   scan-shift: 46 passed, 0 failed
   xcheck runs: 2 passed, 0 failed

Not run
-------

* ``make own-checks-test`` as a whole; its two new cases for the flat budgets
  ran by hand (``flat_budgets_1``).
* A second build of the same commit to show that the repair after routing
  repeats exactly; the top's placement mirroring varies between runs anyway.
