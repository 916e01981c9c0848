release_15: the release 1.4 candidate
=====================================

``make signoff`` ran once in a fresh clone of commit ``2200890`` with
``build/`` linked to an empty folder, at the Makefile's pinned thread
counts, from 05:44 to 08:46, and ended with status 2. Nothing was stopped,
rerun or run by hand. The clone stood beside the locked project files, so
the lock check ran at both levels, and its only change is the figures that
``--record`` wrote to ``runs/signoff.csv``, which is now this run's.
Trials ran beside it throughout.

Against release 1.3 the commit has the kit's hold buffers for hold repair
with a BUFx2 second pass, BUFx2 alone in the shift-mode passes, the bank's
hold margin of 12 ps before routing, the top's scan steps at 6 and 10 ps,
the Vt pass's true worst slack, the bank's repeatable global route, the SLVT
clock gate's test model and the gate delay with the SLVT twin and BUFx4
together.

Flow
----

=====================  ==============================  ==============================
stage                  ``cgn_bank``                    ``cgn_top``
=====================  ==============================  ==============================
synthesis              19,154 cells                    22,490 cells
tree                   20,826 cells                    28,184 cells (1,108 hold cells)
global route           21,044 cells                    29,131 cells (1,684 hold cells)
routing                0 violations                    0 violations
repair after routing   15 cells placed, 0 Vt swaps     196 placed, 3 Vt swaps, 10
                                                       clock drivers to SLVT; lag
                                                       33.7 ps; log writer data gate
                                                       to SLVT
final                  21,059 cells, 627 hold cells    29,327 cells, 1,865 hold cells
=====================  ==============================  ==============================

The bank's databases from synthesis to the final one, and its views, are
byte for byte those of ``release_14`` (commit ``6de15d1``). The top's are
``release_14``'s to global route and ``top_hold_3``'s from routing on.

Sign-off
--------

::

   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank read setup +15.4 ps at SS, hold +7.5 ps at FF, 257.4 ps of mean
insertion, 41.7 ps of clock skew, 19.9 ps of port skew, 55.64 mW and a drop
of 0.73%. The top read setup +5.9 ps at SS, hold +3.1 ps at FF in both
modes and +20.0 ps at SS, clock pin slew 53.3 ps, port skew 34.3 ps,
247.01 mW with 4.60 mW in the clock, and a drop of 0.98%, with DRC and LVS
clean.

Own scripts
-----------

::

   PASS setup func slow: WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func fast: WNS 3.1 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift fast: WNS 6.8 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS clk insertion: 576.2 ps, limit 600 ps
   FAIL clk skew: 102.7 ps (473.5 to 576.2), limit 100 ps
   PASS lite_clk skew: 4.3 ps (547.3 to 551.6), limit 100 ps
   own-checks: 4 passed, 1 failed
   scan-shift: 46 passed, 0 failed
   xcheck runs: 2 passed, 0 failed

The flat ``clk`` skew failed on ``u_registers.share_shift[0]``, which the
repair after routing's clock cut put one buffer level deeper than every
other sink (``top_hold_4``). The top's one SLVT clock gate, the log
writer's data gate, passed the scan flush with the model that release 1.3's
commit lacks. The build is therefore not a release. The fix,
``6a9c805``, was run on this build's routed top in ``top_hold_4`` but has
not had a ``make signoff`` of its own.

Not run
-------

* The hold census and error scripts are not part of ``make signoff``. The
  census ran on this build by hand (``hold_census_2``).
