release_27
==========

``make signoff`` of commit ``93f3d24`` (the packer's clear-record drop, its
third beat register and timeout gate, the log FIFO's two park registers, the
repair stage's estimator guard and the restated stamp bound), cloned into an
empty folder beside the locked project files, with ``build/`` linked to an
empty folder, at the pinned thread counts. It ran from 21:50 to 00:15, ended with
status 2 and gave SIGNOFF FAIL at both levels, so it is not a release. Lines are in
``runs/excerpts/release_27_signoff.txt``.

The bank's layout repeated ``release_22``'s (21,237 cells, setup +29 ps and
hold +9 ps at FF in the flow), since its RTL is unchanged. Its sign-off
passed 27 checks and failed ``mutants``: 25 of 30 caught, 83.3% against 85%.
The four survivors of the verification note survive again, and a fifth joins
them: bit 6 of the update engine's ``write_blocked`` inverted, which the last
phases of ``flood`` caught in release 1.5. The draw is simulated through the
whole top. We rebuilt the draw's bench with the packer and FIFO of the head
before this run (``d27d391``) and ran ``flood`` with that mutant on: it still
passed, so this run's spine changes are not what lets it survive. The bank's
RTL changed after release 1.5 (the initialisation and ``held_row`` repairs),
and which change it was has not been traced.

The top grew by about 3,200 cells with the packer's third beat register and
the second park register (31,465 placed, 35,644 after the global route's
repair against 28,013 and 32,414 in ``release_26``), at 81.8% utilisation.
It routed clean and the repair stage ran through: the guard opened before
the first estimate, the clock slew pass twinned one leaf and split half of
another, the data slew pass twinned two BUFx10 drivers, and the router ended
with 0 violations. Setup fell from -38 ps to -11 ps and hold at FF rose from
-8 ps to +7 ps. The finish stage found no swap for the last two endpoints.
The old worst path, ``log_wready`` into the park register's 512 enables, is
gone.

Sign-off of the top failed two items:

* setup at SS, -10.7 ps, ``log_wready`` into the ENA pin of the W data
  register's clock gate (``u_log.u_writer.u_data_gate.u_icg``), 2 of 18,677
  endpoints. That gate's enable is the W handshake, and its clock comes a
  tree level ahead of its registers. It read -22.1 ps before the repair and
  +5.1 ps at the global route.
* port skew, 55.4 ps against 50 ps, at ``u_outbound_pipe.request1[104]``,
  whose clock came 55 ps before the mean. It is one of the five loads that
  the clock slew pass moved to the twin driver ``clkbuf_eco_twin0`` (an
  SLVT BUFx4) after routing. The pass checks the twin's slew, not the
  latency that its loads then get.

``runs/excerpts/release_27_top.png`` is drawn by
``scripts/floorplan_picture.py`` from this run's routed databases. The
spine's densest part is its north end beside the FIFO macros, where the
packer's beat registers and the park registers sit.

The top's own figures also show a longer tree: insertion 558.5 ps and a flat
skew estimate of 110 ps (bank pins at 251 to 257 ps, against 225 to 231 ps
in ``release_25``).

.. list-table:: ``release_27`` against ``release_26``
   :header-rows: 1

   * - figure
     - ``release_26``
     - ``release_27``
   * - top cells placed, after global route repair
     - 28,013, 32,414
     - 31,465, 35,644
   * - setup before and after the repair (flow)
     - -54 ps, not reached
     - -38 ps, -11 ps
   * - hold at FF after the repair (flow)
     - not reached
     - +7 ps
   * - router violations after the repair
     - not reached
     - 0
   * - sign-off
     - not reached
     - FAIL, ``cgn_bank`` mutants, ``cgn_top`` setup and port skew

The own scripts ran after sign-off. Flat timing failed on the same setup
path (-10.7 ps, 2 endpoints) and passed hold (+4.1 ps at FF, +29.7 ps at SS)
and shift mode. The flat clock report failed ``clk`` skew at 103.9 ps
against 100 ps (454.6 to 558.5 ps), and passed ``clk`` insertion (558.5 ps)
and ``lite_clk`` (585.7 ps, 28.8 ps skew). Vt mix (SLVT 8.9% bank, 5.4%
top), bank utilisation (52.1%), IR drop from bumps (0.92% bank, 1.59% top),
the scan flush (46 of 46 chains) and both four-state runs (21 of 21 each)
passed.

What the next run needs, from these lines:

* A test that reaches slot-write entry 6 of the update engine again inside
  the sign-off bench list, whose 12 runs are all locked cases, and the
  change since release 1.5 that lost it.
* A clock slew pass that keeps its twins' loads near the mean, or leaves
  leaves with port registers alone.
* Room for the W data gate's enable, or a clock tree whose skew lets the
  repair delay that gate again (its registers span 100.6 ps, and the delay
  is given only below 50 ps). The spine's tree now reaches 104 ps of skew
  through both levels.

Neither level is signed off, and the head stays pending.
