release_6: make signoff with the repeatable placement
=====================================================

``make signoff`` ran once in a fresh clone of commit ``6a24849`` with
``build/`` linked to an empty folder, at the Makefile's pinned thread counts,
from 15:56 to 18:22, and ended with status 0. Nothing was stopped, rerun or
run by hand, and the clone's only change is the figures that ``--record``
wrote to ``runs/signoff.csv``. The clone stood beside the locked project
files, so the lock check ran at both levels. Other builds and trials ran
side by side with it, so its run time is not that of a quiet machine.

Against release 1.1 the commit changes the top's mirroring for wire length
(``top_place_6``) and halves a clock leaf held by its wire onto a twin of its
driver in the repair after routing, at a clock slew target of 56 ps at SS
(``bb3f9f8``, ``top_eco_4``).

Flow
----

=====================  ==============================  ==============================
stage                  ``cgn_bank``                    ``cgn_top``
=====================  ==============================  ==============================
synthesis              19,154 cells                    22,490 cells
placement repair       19,071 cells                    25,297 cells, 11,273 mirrored
tree                   25,308 cells                    29,807 cells (2,104 hold
                                                       buffers)
global route           25,606 cells                    32,172 cells, setup -2 ps
routing                0 violations                    0 violations
repair after routing   no change                       168 balance buffers, 8 clock
                                                       drivers to SLVT, 5 twins, 2
                                                       halves, 1 gate delay, 20 Vt
                                                       swaps, 256 hold buffers
finish (Vt polish)     none                            no swap needed
final                  +16 ps setup, +8 ps hold (FF)   +8 ps setup, +4 ps hold (FF)
=====================  ==============================  ==============================

The bank is the bank of every release build. The top's placement repair
wrote the database of ``top_place_6``'s sessions, and the tree stage, global
route and detailed route wrote the databases of ``release_5`` byte for byte.
Only the repair after routing differs, where two leaves of the completion
buffer that their wire held over the target were halved::

   CLOCK_SLEW half clknet_2_3_0_u_outbound_pipe.u_completion_buffer.g_entry\[20\].static_clk: 6 of 13 loads,  30 um from the driver
   CLOCK_SLEW half clknet_2_3_0_u_outbound_pipe.u_completion_buffer.g_entry\[5\].static_clk: 6 of 13 loads,  38 um from the driver
   GATE_DELAY u_lite_slave.u_read_data_gate.u_icg: setup -7.5 ps, 1 buffers
   VT_PASS setup 1 endpoints 14 worst -1858.3 ps
   ECO_CHANGES placed 438 setup_swaps 20 clock_swaps 8
   FIGURES stage 5_2_eco ... setup_slack_slow_ns 0.008 ... hold_slack_fast_ns 0.004 ...
   POLISH_SWAPS func setup 0 hold 0
   POLISH_SWAPS shift hold 0

Sign-off
--------

::

   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank read the figures of ``release_5``. The top read setup +9.4 ps at SS,
hold +4.3 ps at FF in both modes and +17.1 ps at SS, clock pin slew 55.7 ps
at TT, port skew 36.3 ps, 248.0 mW with 4.67 mW in the clock, and a drop of
0.96%, with DRC and LVS clean.

Own scripts
-----------

::

   PASS setup func slow: WNS 9.4 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func slow: WNS 17.1 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func fast: WNS 4.3 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS setup shift slow: WNS 6474.1 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift slow: WNS 36.1 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift fast: WNS 7.9 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS clk insertion: 567.9 ps, limit 600 ps
   PASS clk skew: 95.5 ps (472.4 to 567.9), limit 100 ps
   PASS lite_clk insertion: 568.7 ps, limit 600 ps
   PASS lite_clk skew: 45.2 ps (523.5 to 568.7), limit 100 ps
   own-checks: 5 passed, 0 failed
   scan-shift: 46 passed, 0 failed
   xcheck runs: 2 passed, 0 failed

What is thin
------------

* The flat ``clk`` skew passes by 4.5 ps. The low FIFO macro is the earliest
  sink and the packer's delayed flops the latest, as in ``release_5``.
* Hold at FF passes by 4.3 ps.

Not run
-------

* A second build of this commit at the same thread counts. Repeatability
  rests on the identical stage databases of ``trialA`` and this build.
