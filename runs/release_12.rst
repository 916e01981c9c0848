release_12: make signoff with the lite_clk trunk
================================================

``make signoff`` ran once in a fresh clone of commit ``c30a745`` with
``build/`` linked to an empty folder, at the Makefile's pinned thread counts,
from 23:26 to 03:11, and ended with status 0. Nothing was stopped, rerun or
run by hand, and the clone's only change is the figures that ``--record``
wrote to ``runs/signoff.csv``. The clone stood beside the locked project
files, so the lock check ran at both levels. ``release_11`` and trials ran
beside it for its first hour.

Against ``release_11`` the commit adds ``lite_clk``'s trunk to the tap
region with its gate balance and routed lag trim (``top_clock_5``), and the
second collection of the hand-off after sign-off. The bank's scripts share
``behind_gate`` with the top now, with the same result.

Flow
----

=====================  ==============================  ==============================
stage                  ``cgn_bank``                    ``cgn_top``
=====================  ==============================  ==============================
synthesis              19,154 cells                    22,490 cells
placement repair       19,071 cells, 7,297 mirrored    25,295 cells, 11,232 mirrored
tree                   25,143 cells (4,884 hold        29,786 cells (2,184 hold
                       buffers)                        buffers), ``lite_clk``: 2
                                                       ungated and 2 pin delay
                                                       buffers
global route           25,391 cells                    32,250 cells, rerouted at
                                                       0.22 after GRT-0232
routing                0 violations                    0 violations
repair after routing   2 Vt swaps                      ``lite_clk`` lag 53.1 ps, one
                                                       pin buffer out, 27.1 ps; 1
                                                       gate delay; 6 clock drivers
                                                       to SLVT, 8 Vt swaps, 434
                                                       hold buffers
finish (Vt polish)     none                            no swap needed
final                  +15 ps setup, +8 ps hold (FF)   +9 ps setup, +4 ps hold (FF)
=====================  ==============================  ==============================

The bank wrote ``release_11``'s tree-stage database and the same four
timing and abstract views. Its databases from global route on differ in
their bytes, as between earlier builds of one commit.

The top's databases from placement to global route are those of
``top_clock_5`` byte for byte, and its repair after routing made the same
changes::

   ROUTED_BALANCE latest sink 548.3 ps, 0 leaves delayed by 0 buffers
   LITE_LAG routed 53.1 ps after clk's mean at SS, 1 delay buffers removed, 0 added, 27.1 ps
   GATE_DELAY u_lite_slave.u_read_data_gate.u_icg: setup -8.9 ps, 1 buffers
   ECO_CHANGES placed 628 setup_swaps 8 clock_swaps 6

No clock gate took its SLVT twin in this build, so the scan flush needed no
model of it (see ``release_11``).

Sign-off
--------

::

   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank read the figures of ``release_11``: setup +15.2 ps at SS, hold
+6.2 ps at FF, 261.6 ps of mean insertion and 41.0 ps of clock skew. The top
read setup +6.6 ps at SS, hold +3.4 ps at FF in both modes and +26.6 ps at
SS, clock pin slew 52.1 ps at TT, port skew 37.1 ps, 248.1 mW with 4.65 mW
in the clock, and a drop of 1.10%, with DRC and LVS clean. The setup and
hold figures are those of ``top_clock_5``, whose final database this build
wrote byte for byte, so its crossing table holds for the release.

The hand-off was collected again after sign-off, and its manifest now sets
sign-off's slack beside each written SDC's (``release_12_manifest.txt`` in
``runs/excerpts``).

Own scripts
-----------

::

   PASS setup func slow: WNS 6.6 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func slow: WNS 26.6 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func fast: WNS 3.4 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS setup shift slow: WNS 6463.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift slow: WNS 38.4 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift fast: WNS 4.3 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS clk insertion: 545.2 ps, limit 600 ps
   PASS clk skew: 94.2 ps (451.0 to 545.2), limit 100 ps
   PASS lite_clk insertion: 568.0 ps, limit 600 ps
   PASS lite_clk skew: 35.0 ps (533.0 to 568.0), limit 100 ps
   own-checks: 5 passed, 0 failed
   cgn_bank scan shift: 6 passed, 0 failed
   cgn_top scan shift: 40 passed, 0 failed
   scan-shift: 46 passed, 0 failed
   xcheck runs: 2 passed, 0 failed

What is thin
------------

* Hold at FF passes by 3.4 ps at the top, in both modes, and setup at SS
  by 6.6 ps.
* The flat ``clk`` skew passes by 5.8 ps (451.0 to 545.2 ps). The FIFO
  macros are the earliest sinks.
* ``rst_n`` into ``lite_clk`` registers keeps 6.6 ps of setup at SS, and
  ``clk`` into them 16.4 ps of hold at FF (findings S and T).

Not run
-------

* A second build of this commit. Repeatability rests on the identical stage
  databases of ``top_clock_5`` and this build.
