release_4: make signoff of the release 1.1 candidate
====================================================

``make signoff`` ran once in a fresh clone of commit ``a2785fd`` with
``build/`` linked to an empty folder, at the Makefile's pinned thread counts,
from 07:09 to 10:44. Nothing was stopped, rerun or run by hand, and the clone
did not move. The lock check had nothing to compare in that
clone. Trials of the next steps ran side by side with it.

Flow
----

=====================  ==============================  ==============================
stage                  ``cgn_bank``                    ``cgn_top``
=====================  ==============================  ==============================
synthesis              19,154 cells                    22,490 cells
placement repair       19,071 cells                    25,297 cells
tree                   25,308 cells (5,064 hold        29,805 cells (2,102 hold
                       buffers)                        buffers)
global route           25,606 cells                    32,188 cells, setup -2 ps
routing                0 violations                    0 violations
repair after routing   no change                       22 Vt swaps, 4 clock drivers,
                                                       5 clock cuts, 324 hold buffers
final                  +16 ps setup, +8 ps hold (FF)   -3 ps setup, -2 ps hold (FF)
=====================  ==============================  ==============================

The bank gave the cell counts and slack of ``release_3`` at every stage. The
top's tree stage gave the figures of trial 6 of ``top_clock_1`` but two
cells, because its placement repair flipped 5 cells that ``release_3``'s had
not (global placement and stitching were identical). The top's clock at each
stage, flat estimate with the banks from their view::

   CLOCKS stage 4_cts    ... clk_flat_estimate_insertion_ps 549.6 clk_flat_estimate_skew_ps 88.9
   CLOCKS stage 5_1_grt  ... clk_flat_estimate_insertion_ps 576.8 clk_flat_estimate_skew_ps 103.3
   CLOCKS stage 6_final  ... clk_flat_estimate_insertion_ps 563.6 clk_flat_estimate_skew_ps 110.1

The repair after routing read -1,833.4 ps of setup on 14 endpoints in its
first pass after the clock cuts and driver swaps, then -8.2 ps on one. Its
shift report read +6,478 ps of setup, where ``release_3``'s read -3,851 ps.

Sign-off
--------

::

   SIGNOFF PASS cgn_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cgn_top (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

::

   FAIL  slack  33 of 36 items passed
         fail setup/func/SS: -0.001157 ns, rst_n to u_lite_slave.u_read_data_gate.u_icg/ENA
         fail hold/func/FF: -0.001526 ns, g_link[2].u_link.counter_value[9]$_DFF_P_/QN to u_registers.response_data[1]$_DFF_P_/SI
         fail hold/shift/FF: -0.001526 ns, the same scan step
   FAIL  clocks 14 of 16 items passed
         fail slew/func/TT: 73.915 ps (at most 60), u_outbound_pipe.request1[65]$_DFF_P_/CLK; 8 of 7256 pins over

The bank ran from 09:31 to 09:45 and the top from 09:45 to 10:28. The bank
read the figures of ``release_3``. The top read setup -1.2 ps and hold
-1.5 ps at FF (+8.9 ps at SS), clock pin slew 73.9 ps at TT, port skew
47.1 ps, 247.9 mW with 4.56 mW in the clock, and a drop of 0.94%, with DRC and
LVS clean, 24 of 24 gate-level items and mutants at 90% and 95%. The lists
are in ``excerpts/release_4_cgn_bank.txt`` and
``excerpts/release_4_cgn_top.txt``.

Own scripts
-----------

::

   FAIL setup func slow: WNS -1.2 ps, TNS -1.2 ps, 1 failing endpoints, limit 0 ps
   PASS hold func slow: WNS 8.9 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   FAIL hold func fast: WNS -1.5 ps, TNS -1.5 ps, 1 failing endpoints, limit 0 ps
   PASS setup shift slow: WNS 9011.5 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift slow: WNS 36.8 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift fast: WNS 5.5 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS clk insertion: 563.6 ps, limit 600 ps
   FAIL clk skew: 110.0 ps (453.6 to 563.6), limit 100 ps
   PASS lite_clk insertion: 540.8 ps, limit 600 ps
   PASS lite_clk skew: 16.8 ps (524.0 to 540.8), limit 100 ps
   PASS ir-drop cgn_top VDD: 8.07 mV, 1.15% of 0.7 V, share 2.0%
   PASS ir-drop cgn_top VSS: 7.17 mV, 1.02% of 0.7 V, share 2.0%
   own-checks: 3 passed, 2 failed
   scan-shift: 46 passed, 0 failed
   xcheck runs: 2 passed, 0 failed

The latest sinks are the packer's delayed flops and a bank's
``u_hairpin_lane`` stage 8 registers at 563.6 ps, and the earliest are
``u_log.g_bank[0]`` registers at 453.6 ps. The full lists are in
``excerpts/release_4_own_checks.txt``.

Diagnosis
---------

The distribution brought the bank pins from 307 to 248 ps and the flat
insertion well under its limit. The skew stayed over it: at the tree stage
the spine filled the banks' 87 ps window from the FIFO macros at its early
edge to the packer's flops at its late edge, and routing then moved the
distribution's long-wire leaves early and the packer late. The clock balance
after routing (``top_clock_2``), which is on main after this commit, closed
that on the same routed database.

The slack and slew misses are new against ``release_3``. The ``rst_n`` path
runs 317 ps across the spine into a ``lite_clk`` gate whose clock arrives at
406 ps, and the repair's setup swaps worked from a reading of -1,833 ps in
their first pass. Why the repair left the scan step 1.5 ps short of hold at
FF and the 8 clock pins over 60 ps at TT was not traced.

Release 1.1 was not cut from this build, because the top failed its
sign-off. Release 1.0 stays the signed-off release.

Not run
-------

* A second build of this commit.
* The hand-off manifest has no sign-off figures beside the written SDC's,
  since ``make signoff`` builds the hand-off before it signs off.
