release_11: make signoff with the bank's SRAM trunks
====================================================

Both levels passed sign-off, but the scan flush could not build the top's
netlist, so ``make signoff`` ended with status 2 and the build is not a
release.

``make signoff`` ran once in a fresh clone of commit ``77d640c`` with
``build/`` linked to an empty folder, at the Makefile's pinned thread counts,
from 21:05 to 00:28, and ended with status 2. Nothing was stopped, rerun or
run by hand, and the clone's only change is the figures that ``--record``
wrote to ``runs/signoff.csv``. The clone stood beside the locked project
files, so the lock check ran at both levels. Trials and a second build ran
beside it, so its run time is not that of a quiet machine.

Against release 1.2 the commit holds the work of ``release_10`` and
``top_eco_5``:

* The bank's SRAMs are on trunks of their own from the bank's clock port
  (``bank_tree_1``).
* The top puts the FIFO macros 70 ps ahead of the banks' late edge where the
  banks' window is too narrow for its early edge to give that lead.
* Where the top's incremental global route after its repair stops on
  overflow, every net is routed again at the adjustment that the router
  proposes.
* A clock gate whose enable misses setup, and whose registers span too much
  for a delay, takes its SLVT twin in the repair after routing.
* The bank's trunks and the top's distribution share one helper for placed
  clock buffers. The bank's tree stage wrote ``release_10``'s database byte
  for byte with it.

Flow
----

=====================  ==============================  ==============================
stage                  ``cgn_bank``                    ``cgn_top``
=====================  ==============================  ==============================
synthesis              19,154 cells                    22,490 cells
placement repair       19,071 cells, 7,297 mirrored    25,295 cells, 11,232 mirrored
tree                   25,143 cells (4,884 hold        29,691 cells (2,583 hold
                       buffers)                        buffers)
global route           25,391 cells                    32,329 cells, rerouted at
                                                       0.22 after GRT-0232
routing                0 violations                    0 violations
repair after routing   2 Vt swaps                      no balance buffers, 5 SLVT
                                                       gates, 7 clock drivers to
                                                       SLVT, 3 Vt swaps, 355 hold
                                                       buffers
finish (Vt polish)     none                            no swap needed
final                  +15 ps setup, +8 ps hold (FF)   +7 ps setup, +2 ps hold (FF)
=====================  ==============================  ==============================

The top's databases from placement to detailed routing are those of
``release_10`` byte for byte, and its repair after routing made the changes
of ``top_eco_5``::

   ROUTED_BALANCE latest sink 551.3 ps, 0 leaves delayed by 0 buffers
   GATE_DELAY u_registers.u_ring_read.g_lane[0].u_gate.u_icg: setup -14.6 ps, SLVT gate, since clk's registers span 101.1 ps
   GATE_DELAY u_log.u_writer.u_data_gate.u_icg: setup -0.5 ps, SLVT gate, since clk's registers span 103.8 ps
   VT_PASS setup 1 endpoints 3 worst 6.4 ps
   ECO_CHANGES placed 465 setup_swaps 3 clock_swaps 7

Sign-off
--------

::

   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank read setup +15.2 ps at SS, hold +6.2 ps at FF, 261.6 ps of mean
insertion and 41.0 ps of clock skew (69.7 ps in release 1.2), port skew
23.3 ps and clock pin slew 43.3 ps. The top read setup +6.6 ps at SS, hold
+1.7 ps at FF in both modes and +21.5 ps at SS, clock pin slew 53.8 ps at
TT, port skew 40.7 ps, 248.0 mW with 4.59 mW in the clock, and a drop of
1.00%, with DRC and LVS clean.

Own scripts
-----------

::

   PASS setup func slow: WNS 6.6 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func slow: WNS 21.5 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func fast: WNS 1.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS setup shift slow: WNS 6467.8 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift slow: WNS 29.6 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift fast: WNS 3.8 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS clk insertion: 560.6 ps, limit 600 ps
   PASS clk skew: 95.0 ps (465.6 to 560.6), limit 100 ps
   PASS lite_clk insertion: 538.1 ps, limit 600 ps
   PASS lite_clk skew: 16.3 ps (521.8 to 538.1), limit 100 ps
   own-checks: 5 passed, 0 failed
   cgn_bank scan shift: 6 passed, 0 failed
   FAIL build: verilator stopped, see build/scan/top/build.log
   scan-shift: 6 passed, 1 failed
   xcheck runs: 2 passed, 0 failed

The top's netlist has five SLVT clock gates from the repair after routing,
and the flush's test models had only the LVT gate::

   %Error-MODMISSING: build/scan/cgn_top.v:120556:2: Cannot find file containing module: 'ICGx1_ASAP7_75t_SL'

The test models now hold the SLVT gate too (``fbe44bb``). With them, the
flush of this build's top netlist, run by hand after the build, passed
40 of 40 chains (``cgn_top scan shift: 40 passed, 0 failed``). That run is
not part of the build.

What is thin
------------

* Hold at FF passes by 1.7 ps at the top, in both modes.
* The flat ``clk`` skew passes by 5.0 ps. The spine sets it now: the SLVT
  gate of ``u_registers.u_ring_read.g_lane[0]`` makes its registers the
  earliest sinks (465.6 ps), and ``u_registers.response_data`` the latest
  (560.6 ps). The banks' flops span 470.8 to 538.5 ps.

Not run
-------

* A second build of this commit. Repeatability rests on the identical stage
  databases of ``release_10`` and this build.
* The top's scan flush within the build (see above).
