park_enable_1
=============

Build of the top of commit ``58aeb38`` (the park register's enable cut to
``!parked || read_taken``), with the bank of ``release_22``, whose sources
are the same. It ran ``make finish-top`` at the pinned thread counts and
stopped in the repair after routing, whose detailed route did not finish.
``release_23``, a ``make signoff`` of commit ``4f49a65`` (the same RTL and
flow), was started beside it and stopped by hand at the bank's repair stage
once this build had stopped, since its top would have met the same inputs.

The enable cut closed the park register's paths: ``log_wready`` into the
park flops went from -13.5 ps at global route in ``release_22`` to +0.8 ps on
extracted wires before the repair, and the ``lite_clk`` tree came out as in
earlier releases::

    FIGURES stage 5_1_grt ... setup_slack_slow_ns 0.007 ... hold_slack_fast_ns 0.006 cells 32613 ...
    FIGURES stage 5_2_eco_before ... setup_slack_slow_ns 0.001 ... hold_slack_fast_ns -0.003 ...
    LITE_LAG routed 40.0 ps after clk's mean at SS, 0 delay buffers removed, 0 added, 40.0 ps

The repair then placed 240 cells and rerouted 482 nets. The router stopped on
a pin without an access point in its first pass and ended its next three
passes with the same 251 violations (144 shorts, 76 end-of-line keep-outs,
17 spacing), among them shorts on M2 beside port pins in both pin bands
(``in_req_data[14]`` at y = 2.2 um, ``log_wdata[27]`` at y = 511.5 um)::

    ECO_ROUTE pass 1 stopped (DRT-1231), 1 nets cleared: net7231
    ECO_ROUTE pass 2 251 violations, 222 nets cleared: ...
    ECO_ROUTE pass 4 251 violations, 222 nets cleared: ...
    Error: eco.tcl, 668 the detailed router did not finish

Clearing the named nets' wires did not change the count, so the violations
are likely on shapes that the stage does not reroute (port pins or the
repair's new cells), but that was not traced.

.. list-table:: Top against ``release_22``
   :header-rows: 1

   * - figure
     - ``release_22``
     - ``park_enable_1``
   * - cells after the tree stage
     - 30,832
     - 31,997
   * - setup at SS, global route
     - -13.5 ps
     - +7 ps
   * - setup at SS and hold at FF, extracted, before the repair
     - -23 ps, -8 ps
     - +1 ps, -3 ps
   * - ``lite_clk`` lag and register spread before the repair
     - 54.3 ps, 86.6 ps
     - 40.0 ps, 6.9 ps
   * - flat ``clk`` estimate before the repair
     - 502.3 ps, 96.3 ps
     - 505.7 ps, 83.2 ps
   * - repair after routing
     - routed, setup -47.2 ps
     - router stopped with 251 violations
