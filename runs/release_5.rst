release_5: make signoff of release 1.1
======================================

``make signoff`` ran once in a fresh clone of commit ``fc9d9ec`` with
``build/`` linked to an empty folder, at the Makefile's pinned thread counts,
from 12:29 to 15:30, and ended with status 0. Nothing was stopped, rerun or run by hand, and the
clone did not move (its only change is the figures that ``--record`` wrote to
``runs/signoff.csv``). The clone stood beside the locked project files, so the
lock check ran at both levels. Trials of the repair after routing
(``top_eco_4``) ran side by side with it. Three earlier starts of the same
build, from ``d1636e7``, ``4dc81f7`` and ``1c73d0d``, were stopped in the
bank's flow or the top's tree stage when a trial showed a change that the
release needed (the hold margin and the shift pass of the polish, the
pending list, the clock slew target); none reached the top's repair after
routing.

Flow
----

=====================  ==============================  ==============================
stage                  ``cgn_bank``                    ``cgn_top``
=====================  ==============================  ==============================
synthesis              19,154 cells                    22,490 cells
placement repair       19,071 cells                    25,297 cells
tree                   25,308 cells (5,064 hold        29,807 cells (2,104 hold
                       buffers)                        buffers)
global route           25,606 cells                    32,172 cells, setup -2 ps
routing                0 violations                    0 violations
repair after routing   no change                       168 balance buffers, 6 clock
                                                       drivers to SLVT, 4 twins and 4
                                                       cuts, 1 gate delay, 17 Vt
                                                       swaps, 257 hold buffers
finish (Vt polish)     none                            no swap needed
final                  +16 ps setup, +8 ps hold (FF)   +8 ps setup, +5 ps hold (FF)
=====================  ==============================  ==============================

The bank gave the cell counts and slack of ``release_3`` and ``release_4``
at every stage. The top took the other of its two placement outcomes than
``release_4`` (32,172 cells at global route against 32,188, as in
``release_3`` and ``top_clock_1``), so its routed database is not the one
that the trials of ``top_eco_4`` used. The top's clock at each stage, flat
estimate with the banks from their view::

   CLOCKS stage 4_cts    ... clk_flat_estimate_insertion_ps 549.6 clk_flat_estimate_skew_ps 88.9
   CLOCKS stage 5_1_grt  ... clk_flat_estimate_insertion_ps 576.5 clk_flat_estimate_skew_ps 103.3
   CLOCKS stage 6_final  ... clk_flat_estimate_insertion_ps 569.3 clk_flat_estimate_skew_ps 97.9

The repair after routing::

   ROUTED_BALANCE latest sink 567.9 ps, 168 leaves delayed by 168 buffers
   CLOCK_SLEW twin clkbuf_leaf_split_net6906: 2 of 11 loads,  97 um from the driver
   GATE_DELAY u_lite_slave.u_read_data_gate.u_icg: setup -4.7 ps, 1 buffers
   VT_PASS setup 1 endpoints 11 worst -1858.3 ps
   VT_PASS setup 2 endpoints 1 worst -1238.1 ps
   ECO_CHANGES placed 435 setup_swaps 17 clock_swaps 6
   FIGURES stage 5_2_eco ... setup_slack_slow_ns 0.008 ... hold_slack_fast_ns 0.005 ...
   FIGURES stage 5_2_eco_shift ... hold_slack_fast_ns 0.007 ...
   POLISH_SWAPS func setup 0 hold 0
   POLISH_SWAPS shift hold 0

The worst-slack figures of the Vt pass are the timer's running figure; the
third pass found no endpoint under the 10 ps target.

Sign-off
--------

::

   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank read the figures of ``release_3``: setup +15.5 ps at SS, hold
+6.8 ps at FF, clock pin slew 33.8 ps, port skew 43.2 ps, IR drop 0.73%. The
top read setup +6.9 ps at SS (``log_wready`` into the high FIFO macro's
``ce_in``), hold +5.5 ps at FF in both modes and +17.3 ps at SS, clock pin
slew 58.0 ps at TT (``g_entry[20].payload[9]`` of the completion buffer),
port skew 30.9 ps for ``clk`` and 23.7 ps for ``lite_clk``, 248.0 mW with
4.65 mW in the clock, and a drop of 0.96%, with DRC and LVS clean, 24 of 24
gate-level items and mutants at 90% and 95%. The lists are in
``excerpts/release_5_cgn_bank.txt`` and ``excerpts/release_5_cgn_top.txt``.

Own scripts
-----------

::

   PASS setup func slow: WNS 6.9 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func slow: WNS 17.3 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func fast: WNS 5.5 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS setup shift slow: WNS 9016.5 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift slow: WNS 38.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift fast: WNS 7.3 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS clk insertion: 569.3 ps, limit 600 ps
   PASS clk skew: 96.0 ps (473.3 to 569.3), limit 100 ps
   PASS lite_clk insertion: 570.2 ps, limit 600 ps
   PASS lite_clk skew: 45.3 ps (524.9 to 570.2), limit 100 ps
   own-checks: 5 passed, 0 failed
   scan-shift: 46 passed, 0 failed
   xcheck runs: 2 passed, 0 failed

The earliest ``clk`` sink is the low log FIFO macro at 473.3 ps, and the
latest are the packer's delayed flops at 569.3 ps. The full lists are in
``excerpts/release_5_own_checks.txt``.

Diagnosis
---------

The three misses of ``release_4`` were closed in the repair after routing
(``top_eco_4``): the clock cuts give a far group a twin of its driver, so
that the near flops lose the long wire; the nets that the stage changes are
timed on placement estimates, so that the hold repair sees the clock cuts'
delay; and the ``lite_clk`` read data gate takes one BUFx4 ahead of its
clock pin for the ``rst_n`` path into its enable. The clock balance after
routing brought the flat skew from 109.7 ps on the routed database to
96.0 ps.

What is thin
------------

* The flat ``clk`` skew passes by 4.0 ps, and the clock pin slew by 2.0 ps at
  TT. The worst pin is a leaf of the completion buffer held by its wire
  (60.4 ps at SS in the flow). Main after this commit halves such a leaf
  (``bb3f9f8``), which gave 56.9 ps on ``release_4``'s database, but that
  change has not been through a clean build.
* Setup passes by 6.9 ps and hold by 5.5 ps.

Not run
-------

* A second build of this commit.
* The hand-off manifest has no sign-off figures beside the written SDC's,
  since ``make signoff`` builds the hand-off before it signs off.
