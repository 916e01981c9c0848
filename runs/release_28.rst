release_28
==========

``make signoff`` of commit ``5a5233e`` (the ``log_wready`` kit gates and the
eight W data clock gates, the port register threshold of 20 ps, and the
bench's closing phase), cloned into an empty folder beside the locked project
files, with ``build/`` linked to an empty folder, at the pinned thread
counts. It ran from 04:13 to 06:34, ended with status 2
and gave SIGNOFF PASS for ``cgn_bank`` (28
checks) and ``cgn_top`` (29 checks). The own flat clock report failed three
of its four items, so the design is not signed off and the run is not a
release. Lines are in ``runs/excerpts/release_28_signoff.txt``.

Changes since ``release_27``
----------------------------

* ``log_wready`` arrives 500 ps into the cycle. It now meets the W data take
  and the FIFO macro enables in kit AO21 cells whose other inputs are the
  terms formed for both of its values, one beside each W data clock gate and
  one per macro. The W data register has eight clock gates of 64 bits in
  place of one over 512, so the gates join the spine's gate groups instead of
  a feed of their own 245 ps ahead of the port registers.
* The tree stage delays a port register that is 20 ps or more ahead of the
  mean (30 ps before), because the repair's clock slew pass can still speed
  up its leaf.
* The bench's closing phase gives each bank a block of back-to-back
  requests from idle, and every result must carry the lowest free offset. It
  is what catches the update engine's ``write_blocked`` mutant in ``flood``.

A first trial with one shared take gate reached -6.8 ps on the W data gates
at the global route (the shared gate's output needed four buffers to reach
the eight gates), so each gate got its own copy. ``trial_28``, the final RTL
and flow from synthesis to GDS against ``release_27``'s bank, then passed
sign-off's timing groups with the same figures as this run.

Results
-------

The bank repeated ``release_22``'s layout (21,237 cells), and its mutant draw
caught 26 of 30 (86.7%) and 18 of 20 in control logic, with ``flood``
catching the ``write_blocked`` mutant. The four survivors of the verification
note remain.

The top placed 31,260 cells and routed 35,503. Setup at the global route was
-30 ps before its repair and +6 ps after it, and -28 ps after routing and
+10 ps after the repair after routing, with hold at FF from -10 ps to +9 ps.
Every ``log_wready`` path has at least +19 ps at the global route.

.. list-table:: ``release_28`` against ``release_27`` (sign-off, top)
   :header-rows: 1

   * - figure
     - ``release_27``
     - ``release_28``
   * - setup at SS
     - -10.7 ps (``log_wready`` to the W data gate)
     - +10.7 ps (``rst_n`` to ``u_lite_slave.lite_rdata[29]``)
   * - hold at FF, at SS
     - +7 ps, not reached
     - +9.0 ps, +25.1 ps
   * - port skew, ``clk``
     - 55.4 ps
     - 37.7 ps
   * - bank mutants
     - 25 of 30
     - 26 of 30
   * - top cells routed
     - 35,893
     - 35,503
   * - verdict
     - FAIL at both levels
     - PASS at both levels

Own scripts
-----------

Flat timing passed (setup +10.7 ps at SS, hold +4.4 ps at FF and +25.1 ps
at SS, and shift mode). The flat clock report failed:

* ``clk`` skew 107.3 ps against 100 ps, from 440.5 ps at the banks' mapping
  macros (``u_bank1/g_map[7]``) to 547.8 ps at the packer's beat registers
  (``u_log.u_packer.g_entry[0].g_slot[3]``). The global route's estimate was
  87.9 ps. On extracted parasitics the bank pins came 13 ps earlier (231.5
  against 243.9 ps) and the latest spine sink 18 ps later. The packer's
  beat registers are the FIFO write data sources that the tree stage delays
  to the late edge of the banks' window for the FIFO's hold.
* ``lite_clk`` insertion 651.8 ps against 600 ps and skew 119.3 ps against
  100 ps, at ``u_lite_slave.lite_rdata``. The repair's clock slew pass gave
  two leaves of the read data gate an SLVT driver and split them with a
  buffer at the far group, whose registers lie 164 to 174 um from their
  leaf driver. The pass checks slew, not the latency that it adds.

``clk`` insertion (547.8 ps) passed. Vt mix (SLVT 8.9% bank, 5.2% top), bank
utilisation (52.1%), IR drop from bumps (0.92% bank, 1.50% top), the scan flush (46 of 46
chains) and both four-state runs (21 of 21 each) passed.

``runs/excerpts/release_28_top.png`` is drawn by
``scripts/floorplan_picture.py`` from this run's routed databases.

What the next run needs
-----------------------

* A tree stage that balances the bank pins and the FIFO source heads on
  extracted parasitics, or a repair after routing that moves the bank
  branches by what routing changed.
* A clock slew pass that does not add a level to a ``lite_clk`` leaf, or
  that gives the leaf's registers the lag back elsewhere.

signoff/pending lists the three flat clock items.
