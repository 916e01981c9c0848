release_1_0: make signoff from a clean checkout
===============================================

``make signoff`` ran in a fresh clone with an empty build folder, started at
commit 2c3b1e6, eight threads, from 07:57 to 10:35. While the bank flow ran
the clone was moved to commit e48d7d2, which changes only the sign-off
configuration and the pending list. The flow's inputs are the same at both
commits, and the hand-off, the sign-off runs and the own scripts ran at
e48d7d2. The sub-make of the own scripts stopped when they failed, so ``make
scan-shift`` and ``make xcheck`` ran in the same clone afterwards; the
Makefile now runs each on its own. The scan flush first failed to build: the
netlist writer kept the fill cells of the finished databases, which have no
model. With the writer fixed (fill left out, as taps were) it passed on the
release build.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - bank setup, SS
     - bank hold, FF
     - bank cells
     - top setup, SS
     - top hold, FF
     - top cells
   * - placed
     - +40 ps
     - -12 ps
     - 19,071
     - +16 ps
     - -19 ps
     - 24,923
   * - tree, repaired
     - +14 ps
     - +13 ps
     - 23,769
     - -39 ps
     - -41 ps
     - 36,193
   * - global route
     - +21 ps
     - +13 ps
     - 24,348
     - -31 ps
     - +10 ps
     - 38,045
   * - routed, extracted
     - +28 ps
     - -2 ps
     - 24,348
     - -64 ps
     - -11 ps
     - 38,045
   * - repair after routing
     - 
     - 
     - 
     - -118 ps
     - -17 ps
     - 39,071

The top's repair after routing at a 10 ps margin inserted 857 hold buffers in
both modes and routed every net again, which took setup from -64 to -118 ps on
the register port's lite_clk to clk paths. The top tree stage had no restitch
(it was not committed then), and its hold repair stopped at its buffer limit
with hold at -41 ps.

Sign-off
--------

``cgn_bank``: SIGNOFF FAIL, 26 passed; failed slack (hold -1.1 ps at FF,
``lookup_index[10]`` into its port register) and electrical (two SRAM clock
buffer inputs at 350 ps against 320 ps). DRC, LVS, drop (0.72%), bench,
gatesim, mutants (26 of 30, 18 of 20), equiv and rtl passed.

``cgn_top``: SIGNOFF FAIL, 24 passed; failed drc (5,414 markers of M4.W.3),
clocks (clk pin slew 105 ps on 10 pins, port skew 53 ps on 14 port
registers), electrical (8 log packer pins at 381 ps), levels (the bank's run
failed); open slack (setup -118.3 ps, hold -17.1 ps at FF and -24.3 ps at
SS). The drop read 0.94% on VDD and 0.88% on VSS at 247 mW, the first run to
judge the new grid and the 40 um bumps with the banks' power. LVS, equiv and
rtl (with the banks' scan inputs held), bench, gatesim, mutants (27 of 30, 19
of 20) passed.

The M4.W.3 markers sit inside the banks at the via stacks from the rails to
the 0.216 um M5 straps, whose two-cut arrays land on M4 shapes 0.096 um tall,
an even multiple of the minimum width. The bank's own DRC run passed the same
GDS; the top's run of the merged GDS finds them. ``top_route_4`` had the same
markers, which were put down to its bank's rerouting; that was wrong.

Own scripts
-----------

::

   FAIL setup func slow: WNS -118.3 ps, TNS -2766.8 ps, 59 failing endpoints
   FAIL hold func slow: WNS -24.3 ps, TNS -246.2 ps, 27 failing endpoints
   FAIL hold func fast: WNS -17.1 ps, TNS -898.8 ps, 167 failing endpoints
   PASS setup shift slow: WNS 6485.1 ps
   PASS hold shift slow: WNS 0.4 ps
   PASS hold shift fast: WNS 0.8 ps
   FAIL clk insertion: 657.7 ps, limit 600 ps
   FAIL clk skew: 171.3 ps (486.4 to 657.7), limit 100 ps
   PASS lite_clk insertion: 598.4 ps, limit 600 ps
   PASS lite_clk skew: 37.2 ps (561.2 to 598.4), limit 100 ps
   PASS vt-mix: SLVT 9.3% bank, 5.2% top
   PASS utilisation cgn_bank: 52.7%
   PASS ir-drop: bank 0.64% VDD, 0.73% VSS; top 1.07% VDD, 0.92% VSS
   scan-shift: 46 passed, 0 failed (bank 6 of 6, top 40 of 40)
   xcheck runs: 2 passed, 0 failed (13 of 13 outputs known, idle data 0 and X)

The hand-off views and their manifest came out of the same run
(``runs/excerpts/release_1_0_manifest.txt``).
