lite_trunk_1
============

Trial of two changes to the repair after routing, run again on
``release_22``'s routed top (``5_route.odb``) with the stage's own command
line. The changes are in ``runs/lite_trunk_1.patch`` and are not in the
flow.

* When ``lite_clk``'s registers lie over the lag ceiling (50 ps after
  ``clk``'s mean at SS) and no delay buffer is left at the pin, the trunk's
  buffers go to SLVT one at a time from the pin, which changes no wire.
* The functional hold pass keeps 20 ps of setup (``-setup_margin 20``).

::

    LITE_LAG routed 54.3 ps after clk's mean at SS, 0 delay buffers removed, 1 trunk buffers to SLVT, 0 added, 45.9 ps
    FIGURES stage 5_2_eco ... setup_slack_slow_ns -0.025 ... hold_slack_fast_ns 0.009 ...

.. list-table:: Repair after routing on ``release_22``'s routed top
   :header-rows: 1

   * - figure
     - ``release_22``
     - ``lite_trunk_1``
   * - ``lite_clk`` lag after ``clk``'s mean at SS
     - 54.3 ps
     - 45.9 ps
   * - worst setup from ``rst_n`` (SS)
     - -47.2 ps, into ``lite_rdata``
     - -25.1 ps, into the read data clock gate
   * - worst setup from ``log_wready`` (SS)
     - -23.4 ps
     - -23.5 ps
   * - hold at FF
     - +8 ps
     - +9 ps

The lag came inside its window with one swap. The hold pass still put an
HB4xp67 on the ``rst_n`` fan-out that feeds the ``lite_clk`` read data clock
gate (82 ps at SS), whose check sits near the root of the ``lite_clk`` tree,
so the setup margin did not keep that path. The two changes were tried
together, so their shares are not known. ``release_22``'s ``lite_clk`` tree
itself was unusual: its registers spread 78.6 ps at the tree stage, where
the next build of the head (``park_enable_1``) spread 6.1 ps, so the trial
was not repeated there.
