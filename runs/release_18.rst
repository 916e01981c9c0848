release_18: release 1.4.1
=========================

``make signoff`` ran once in a fresh clone of commit ``44ab83a`` with
``build/`` linked to an empty folder, at the Makefile's pinned thread
counts, from 18:00 to 20:18, and ended with status 0. Nothing was
stopped, rerun or run by hand. The clone stood beside the locked project
files, so the lock check ran at both levels, and its only change is the
figures that ``--record`` wrote to ``runs/signoff.csv``, which is now this
run's. A trial of the same commit from ``release_16``'s routed databases ran
beside it and wrote the same bank and top databases; its own sign-off was
stopped once this run had reached the same databases.

Against release 1.4 (``bc18933``) the commit changes only the repair after
routing: the top routes again only the nets that it changed, and holds data
pins to 280 ps of slew (``release_17``). The bank keeps routing every signal
net again.

Flow
----

=====================  ==============================  ==============================
stage                  ``cgn_bank``                    ``cgn_top``
=====================  ==============================  ==============================
synthesis              19,154 cells                    22,490 cells
routing                0 violations                    0 violations
repair after routing   15 cells placed, all nets       188 placed, 3 Vt swaps, 10
                       routed again                    clock drivers to SLVT; 380 of
                                                       30,199 nets routed again in
                                                       5:18, 0 violations
data pin slew          not applied                     0 nets over 280 ps
final                  21,059 cells                    29,342 cells
=====================  ==============================  ==============================

The bank's databases and views are ``release_16``'s byte for byte (synthesis,
routing, the repair's output, the final database and the LEF and Liberty
views were compared), and so are the top's databases up to routing
(``5_route``). From the repair on, the top's databases are ``top_eco_7``'s
byte for byte.

Sign-off
--------

::

   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank read ``release_16``'s figures: setup +15.4 ps at SS, hold +7.5 ps at
FF and +29.8 ps at SS, 41.7 ps of clock skew, 19.9 ps of port skew, clock pin
slew 35.6 ps, 55.64 mW and a drop of 0.73%. The top read setup +9.7 ps at SS,
hold +5.5 ps at FF in both modes and +19.5 ps at SS, clock skew 65.8 ps,
clock pin slew 50.5 ps, port skew 33.9 ps, 247.00 mW with 4.59 mW in the
clock, and a drop of 0.98%, with DRC and LVS clean. Excerpts:
``excerpts/release_18_cgn_bank.txt``, ``excerpts/release_18_cgn_top.txt``
and the hand-off manifest ``excerpts/release_18_manifest.txt``.

Own scripts
-----------

::

   PASS setup func slow: WNS 9.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func slow: WNS 19.5 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func fast: WNS 5.5 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS setup shift slow: WNS 9018.4 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift slow: WNS 34.0 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift fast: WNS 6.9 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS clk insertion: 549.6 ps, limit 600 ps
   PASS clk skew: 76.0 ps (473.6 to 549.6), limit 100 ps
   PASS lite_clk insertion: 551.0 ps, limit 600 ps
   PASS lite_clk skew: 4.7 ps (546.3 to 551.0), limit 100 ps
   own-checks: 5 passed, 0 failed
   scan-shift: 46 passed, 0 failed
   xcheck runs: 2 passed, 0 failed

Hold buffers by class at the top (``scripts/hold_census.py --level top`` on
this run's databases): scan step 452, SRAM input 377, register to register
319, port path 714, 1,862 in all (190.0 um2), as in ``release_16``.

Against ``release_16``, flat hold at FF is better (+5.5 ps against +4.7 ps,
and +6.9 ps against +4.7 ps in shift mode), while the top's hold at FF is
1.6 ps lower (+5.5 against +7.1 ps) and at SS 3.5 ps lower: the nets that the
repair did not change keep the wires that the repair timed. The flat ``clk``
figures moved by 0.5 ps of insertion and 1.1 ps of skew.
