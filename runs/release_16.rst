release_16: release 1.4
=======================

``make signoff`` ran once in a fresh clone of commit ``bc18933`` with
``build/`` linked to an empty folder, at the Makefile's pinned thread
counts, from 09:31 to 12:26, and ended with status 0. Nothing was stopped,
rerun or run by hand. The clone stood beside the locked project files, so
the lock check ran at both levels, and its only change is the figures that
``--record`` wrote to ``runs/signoff.csv``, which is now this run's. The
bank trials ``bank_sram_1`` and ``bank_sram_2`` ran beside it.

Against the candidate ``release_15`` (commit ``2200890``) the commit puts the
twin driver of a split clock leaf at the far group's centre in the repair
after routing (``6a9c805``, ``top_hold_4``); the rest of its changes are
records and documents.

Flow
----

=====================  ==============================  ==============================
stage                  ``cgn_bank``                    ``cgn_top``
=====================  ==============================  ==============================
synthesis              19,154 cells                    22,490 cells
tree                   20,826 cells                    28,184 cells
global route           21,044 cells                    29,131 cells
routing                0 violations                    0 violations
repair after routing   15 cells placed, 0 Vt swaps     188 placed, 3 Vt swaps, 10
                                                       clock drivers to SLVT, 5 leaf
                                                       twins; log writer data gate
                                                       to SLVT
final                  21,059 cells                    29,319 cells
=====================  ==============================  ==============================

The bank's databases and views are ``release_15``'s byte for byte, and with
them ``release_14``'s. The top's databases are ``release_15``'s byte for
byte to the routed one (``5_route``), and ``top_hold_4``'s from the repair
after routing to the final one, so a whole top now repeats at the pinned
thread counts.

Sign-off
--------

::

   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank read setup +15.4 ps at SS, hold +7.5 ps at FF and +29.8 ps at SS,
257.4 ps of mean insertion, 41.7 ps of clock skew, 19.9 ps of port skew,
clock pin slew 35.6 ps, 55.64 mW and a drop of 0.73%. The top read setup
+7.8 ps at SS, hold +7.1 ps at FF in both modes and +23.0 ps at SS, clock
skew 65.3 ps, clock pin slew 51.5 ps, port skew 35.0 ps, 247.00 mW with
4.59 mW in the clock, and a drop of 0.98%, with DRC and LVS clean.
Excerpts: ``excerpts/release_16_cgn_bank.txt``,
``excerpts/release_16_cgn_top.txt`` and the hand-off manifest
``excerpts/release_16_manifest.txt``.

Own scripts
-----------

::

   PASS setup func slow: WNS 7.8 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func slow: WNS 23.0 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func fast: WNS 4.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS setup shift slow: WNS 6479.5 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift slow: WNS 33.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift fast: WNS 4.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS clk insertion: 549.1 ps, limit 600 ps
   PASS clk skew: 74.9 ps (474.2 to 549.1), limit 100 ps
   PASS lite_clk insertion: 549.5 ps, limit 600 ps
   PASS lite_clk skew: 4.5 ps (545.0 to 549.5), limit 100 ps
   own-checks: 5 passed, 0 failed
   scan-shift: 46 passed, 0 failed
   xcheck runs: 2 passed, 0 failed

The flat ``clk`` figures are those of ``top_hold_4``. Flat hold at FF
(+4.7 ps in both modes) is 2.4 ps under the top's own +7.1 ps, as a bank's
inner hold reads worse in flat timing. The top's one SLVT clock gate, the
log writer's data gate, passed the scan flush with its test model.
Excerpt: ``excerpts/release_16_own_checks.txt``.

Hold census
-----------

``scripts/hold_census.py`` ran on this build by hand, after the run, at
both levels. The bank is ``release_15``'s (``hold_census_2``). The spine:

=====================  ========  ==========  ===========================
class                  count     area um2    tree, global route, routed
=====================  ========  ==========  ===========================
scan step              452       46.1        305, 21, 126
SRAM input             377       38.5        114, 258, 5
register to register   319       32.6        114, 168, 37
port path              714       72.9        575, 129, 10
all                    1,862     190.0       1,108, 576, 178
=====================  ========  ==========  ===========================

On the chip: 4 x 627 + 1,862 = 4,370 hold cells, against 25,213 in
release 1.3 (``hold_census_1``). The census reproduced sign-off's power at
both levels (55.64 and 247.00 mW); the spine's hold cells take 0.128 mW.

Not run
-------

* The hold census and error scripts are not part of ``make signoff``.
* CI (``.ci/run``) ran after the release on ``main``, not on this clone.
