release_7 to release_10: the bank's SRAM trunks in a clean build
=================================================================

Four clean builds (``make signoff`` in a fresh clone beside the locked
project files, ``build/`` linked to an empty folder, pinned threads) took
the bank's SRAM trunks of ``bank_tree_1`` into the flow, on branch
``bank-tree-2``. None is released.

* ``release_7`` (``8cfa661``): the bank's SRAMs on trunks of their own from
  its clock port, the bank's mirroring in the fixed order of
  ``top_place_6``, and the top's FIFO macros 70 ps ahead of the banks' late
  edge where the window is too narrow for its early edge. The top's global
  route stage stopped after its repair (GRT-0232).
* ``release_8`` (``150a1da``) let the incremental route end with overflow.
  A session by hand on ``release_7``'s tree database then stopped at the
  estimate (EST-0005), so the build was stopped in the bank's flow.
* ``release_9`` (``d21c26f``) routed every net again with overflow allowed
  where the incremental route stopped. The same session by hand
  (``trialD``) left one M4 gcell over and stopped at the estimate again, so
  the build was stopped in the bank's flow.
* ``release_10`` (``f454ac4``, 18:12 to 20:50, exit status 2) routes every
  net again at the adjustment that the router proposes (0.22 for 0.25), and
  that route must end clean. The trial of that commit on ``release_7``'s
  tree database (``trialE``) ran ahead of the build to the top's sign-off.

Bank
----

The bank's placement repair wrote the database of every earlier build, and
its tree stage then gave the figures of ``bank_tree_1``::

   SRAM group clkbuf_sram_g_map_0_u_map_u_macro: 4 SRAMs, 0 delay buffers, BUFx4_ASAP7_75t_L first, 1.6 ps off
   SRAM group clkbuf_sram_g_map_4_u_map_u_macro: 4 SRAMs, 0 delay buffers, BUFx10_ASAP7_75t_L first, 2.0 ps off
   SRAM group clkbuf_sram_u_bitmap_u_macro: 1 SRAMs, 6 delay buffers, BUFx4_ASAP7_75t_L first, 0.1 ps off
   FIGURES stage 6_final ... setup_slack_slow_ns 0.015 ... hold_slack_fast_ns 0.008 ... cells 25391

The bank of ``release_7`` was signed off by hand, with its own output
folder, while the build went on, and ``release_10`` signed off the same bank
within its run with the same figures::

   SIGNOFF PASS cgn_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - bank figure at sign-off
     - release 1.2
     - SRAM trunks
   * - clock insertion (mean), SS
     - 264.5 ps
     - 261.6 ps
   * - clock skew, SS
     - 69.7 ps
     - 41.0 ps
   * - Liberty view's clock tree paths, SS
     - 204.0 to 285.9 ps
     - 190.3 to 255.1 ps
   * - setup, hold (FF)
     - +15.5, +6.8 ps
     - +15.2, +6.2 ps
   * - clock pin slew, TT
     - 33.8 ps
     - 43.3 ps
   * - port skew
     - 43.2 ps
     - 23.3 ps
   * - clock power at the sign-off's activity
     - 1.75 mW
     - 1.81 mW
   * - cells, of them hold buffers at the tree stage
     - 25,606, 5,064
     - 25,391, 4,884

Top
---

The banks' window came to 450.1 to 519.6 ps (69.5 ps wide against 86.9 ps),
so the FIFO rule placed the macros at 449.6 ps, 0.5 ps ahead of the early
edge, and the packer's branches took 8 delay buffers (27 before), with the
write data at 4.3 ps of hold at FF. The flat estimate at the tree stage was
519.2 ps and 74.4 ps, against 549.6 and 88.9 ps in ``release_6``.

The global route stage's repair added about 1,760 hold buffers, and
the incremental route then stopped on two gcells one track over on M4,
beside the north port pins at the west edge of the spine (x 120.3 um,
y 505 to 510 um)::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   INCREMENTAL_ROUTE_STOPPED GRT-0232

Routed again at 0.22, the stage ended without overflow and with setup -7 ps
and hold -2 ps at FF. Detailed routing left no violations. After the repair
after routing and the finish the top read setup -0.5 ps at SS on one
endpoint, which neither the Vt pass nor the polish could take::

   GATE_DELAY u_log.u_writer.u_data_gate.u_icg: setup -0.5 ps, none, since clk's registers span 101.1 ps
   VT_LEFT u_log.u_writer.u_data_gate.u_icg/ENA -0.5 ps
   POLISH_LEFT setup u_log.u_writer.u_data_gate.u_icg/ENA -0.5 ps

The path runs from ``log_wready``, whose budget counts from the reference
register at 511.1 ps, through seven SLVT cells to the enable of the log
writer's data clock gate, whose clock arrives at 290.1 ps. The gate sits
ahead of 512 registers on a feed of its own from the tap, so its clock
cannot be delayed. In ``release_6`` the repair read 9.7 ps on the same path.

The trial's sign-off of slack and clocks read this first, and the build's
own sign-off then gave the same::

   FAIL  slack        35 of 36 items passed, 499 s
           fail setup/func/SS: -0.002409 ns (at least 0), log_wready to u_log.u_writer.u_data_gate.u_icg/ENA; 1 of 15501 endpoints miss, by 0.002409 ns in all
   SIGNOFF FAIL cgn_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The build's tree, global route and detailed route databases were those of
the trial byte for byte. Its own scripts read the same path in flat timing
and passed the flat clock report::

   FAIL setup func slow: WNS -2.4 ps, TNS -2.4 ps, 1 failing endpoints, limit 0 ps
   own-checks: 4 passed, 1 failed
   scan-shift: 46 passed, 0 failed
   xcheck runs: 2 passed, 0 failed

   PASS clk insertion: 558.8 ps, limit 600 ps
   PASS clk skew: 92.7 ps (466.1 to 558.8), limit 100 ps
     spine      7151 sinks,   466.1 to   558.8 ps
     u_bank0    3770 sinks,   469.7 to   529.1 ps
   PASS lite_clk insertion: 539.7 ps, limit 600 ps
   PASS lite_clk skew: 16.8 ps (522.9 to 539.7), limit 100 ps

The banks' flops now span 59 ps through both levels, against 82 ps in
``release_6``, but the spine's own sinks span 92.7 ps, so the flat skew
hardly moves.

Trial with SLVT clock gates
---------------------------

Commit ``d26df90`` (branch ``bank-tree-3``) gives a clock gate whose enable
misses setup, and whose clock's registers span too much for a delay ahead of
it, the SLVT twin of its cell, whose setup time on ``ENA`` is shorter. The
repair after routing and the finish ran again at eight threads on
``trialE``'s routed database (``trialF``). Five gates took SLVT::

   GATE_DELAY u_log.u_writer.u_data_gate.u_icg: setup -0.5 ps, SLVT gate, since clk's registers span 103.8 ps
   FIGURES stage 6_final ... setup_slack_slow_ns 0.007 ... hold_slack_fast_ns 0.002 ...

Sign-off of that database, slack and clocks only::

   PASS  slack        36 of 36 items passed, 184 s
   PASS  clocks       16 of 16 items passed, 510 s
   figures: period_ns=1 setup_slack_ns=0.006621 hold_slack_ns=0.001698

Setup passes by 6.6 ps and hold by 1.7 ps at FF. The other checks, the own
scripts and a clean build of that commit were not run.

Conclusion
----------

The SRAM trunks take the bank's span to 41.0 ps at its sign-off with less
insertion, under the 50 ps aimed at for the bank. The top does not close around
them in ``release_10``: the enable of the log writer's data gate misses
setup by 2.4 ps, since the gate's clock is 221 ps ahead of the port
budget's reference. SLVT gates took that path to +6.6 ps in a trial, with
hold at 1.7 ps, and are the next clean build's change. The spine's
span, not the banks', now sets the flat skew.
