release_3: make signoff from a clean checkout (release 1.0)
==========================================================

``make signoff`` ran once in a fresh clone of commit ``fd61825`` with
``build/`` linked to an empty folder, at the Makefile's pinned thread counts,
from 22:55 to 02:15 the next day. Nothing was stopped, rerun or run by hand, and the
clone did not move. A second clean build, of the clock trial ``top_eco_3``,
ran side by side until 01:28.

Flow
----

Every stage gave the cell counts and slack of ``release_2``:

=====================  ==============================  ==============================
stage                  ``cgn_bank``                    ``cgn_top``
=====================  ==============================  ==============================
synthesis              19,154 cells                    22,490 cells
placement repair       19,071 cells                    25,297 cells
tree                   25,308 cells (5,064 hold        30,331 cells (2,498 hold
                       buffers)                        buffers)
global route           25,606 cells                    33,150 cells, setup +6 ps
routing                0 violations                    0 violations
repair after routing   no change                       17 Vt swaps, 3 clock drivers, 4
                                                       clock cuts, 199 hold buffers
final                  +16 ps setup, +8 ps hold (FF)   +2 ps setup, +6 ps hold (FF)
=====================  ==============================  ==============================

The top's placement mirroring gave the outcome of ``release_2`` (33,150 cells
at global route), not the one of ``top_route_7`` and ``top_eco_3`` (33,154).
The top's repair after routing::

   CLOCK_SLEW split clknet_2_0__leaf_u_registers.response_clk: 2 of 5 loads,  135 um from the driver
   VT_PASS setup 1 endpoints 6 worst 11.8 ps
   [INFO RSZ-0032] Inserted 199 hold buffers.
   ECO_CHANGES placed 203 setup_swaps 17 clock_swaps 3
   ROUTER_VIOLATIONS 0

Sign-off
--------

::

   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank ran from 00:55 to 01:15 and the top from 01:15 to 01:54. The bank
read setup +15.5 ps, hold +6.8 ps at FF, clock pin slew 33.8 ps at TT, port
skew 43.2 ps, 55.76 mW and a drop of 0.73%. The top read setup +1.6 ps, hold
+5.6 ps at FF and +7.5 ps at SS in both modes, clock pin slew 56.8 ps at TT,
port skew 39.2 ps, 247.5 mW and a drop of 0.94%, with DRC and LVS clean. The
full lists are in ``excerpts/release_3_cgn_bank.txt`` and
``excerpts/release_3_cgn_top.txt``.

Own scripts
-----------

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
   PASS ir-drop cgn_bank VDD: 4.54 mV, 0.65% of 0.7 V, share 1.0%
   PASS ir-drop cgn_bank VSS: 5.20 mV, 0.74% of 0.7 V, share 1.0%
   PASS ir-drop cgn_top VDD: 7.07 mV, 1.01% of 0.7 V, share 2.0%
   PASS ir-drop cgn_top VSS: 6.43 mV, 0.92% of 0.7 V, share 2.0%
   own-checks: 4 passed, 1 failed
   scan-shift: 46 passed, 0 failed
   xcheck runs: 2 passed, 0 failed

The flat clock report fails as in ``release_2``. The banks' latest flops
(``u_hairpin_lane`` stage 8) reach 611.7 ps, the bank pin's 309 ps plus the
bank's own latest latency under the late derate, and the FIFO macros are the
earliest sinks at 498.9 ps. ``make signoff`` therefore ends with a failure
status after the scan flush and the four-state check have run.

Not run
-------

* A second build of this commit. ``top_eco_3``, a clean build of the same
  flow with one step added to the top's repair after routing, got the other
  placement outcome, which put the spine's latest register 14.6 ps later.
