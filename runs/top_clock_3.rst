top_clock_3: lite_clk from the tap region
==========================================

``lite_clk`` reaches its 107 registers, all within 15 um of its north pin,
through the tree builder's tree and a chain of 15 BUFx4 at the pin that
brings their mean to ``clk``'s. The chain and ``clk``'s path of BUFx16f and
long wires scale differently between corners, so at the tree stage the
registers came 33 ps after ``clk``'s mean at SS and 24 ps ahead of it at FF.

Change
------

Commit ``121025a`` (branch ``lite-tap``, not in the flow) lays a trunk of
BUFx16f from the ``lite_clk`` pin to a tap 3 um north of ``clk``'s tap, in
as many 130 um stages as the length needs (4 over 273 um). From there one
BUFx16f stands at each level of ``clk``'s spine tree on the way to the
register port's slice, and a last one at the middle of the registers. The
tree builder builds the leaves, and the delay chain at the pin covers only
what is still short.

The trial ran the top from the placement repair to the repair after routing
at eight threads, with the Makefile's commands, in a copy of the
``release_5`` build (its bank) next to the unchanged flow (``trialA``, which
is ``release_6``'s top).

Result
------

Arrivals are the stage logs' register means at SS (late) and FF.

.. list-table::
   :header-rows: 1

   * - stage
     - ``clk`` SS, FF
     - ``lite_clk`` SS, FF, chain
     - ``lite_clk`` SS, FF, trunk
   * - tree
     - 462.7, 313.4 ps
     - 495.4, 289.0 ps
     - 469.8, 316.7 ps
   * - global route
     - 484.1, 330.9 ps
     - 504.0, 293.9 ps
     - 492.8, 334.7 ps
   * - routed, extracted
     - 480.3, 330.5 ps
     - 501.4, 291.8 ps
     - 461.6, 312.1 ps

The trunk took the delay chain from 15 buffers to one and made ``lite_clk``
track ``clk`` across corners at the tree stage (+7 and +3 ps against +33
and -24 ps). After detailed routing, though, its registers came 19 ps ahead
of ``clk``'s mean at SS, where the estimate had them 9 ps after it. The
530 um of trunk routed faster than its estimate while ``clk``'s spine came
18 ps slower.

The crossings from ``clk`` into ``lite_clk`` registers lost that time. The
repair after routing left five of them short:

::

   GATE_DELAY u_lite_slave.u_read_data_gate.u_icg: setup -56.7 ps, none, since lite_clk's registers span 24.3 ps
   VT_LEFT u_lite_slave.u_read_data_gate.u_icg/ENA -51.6 ps
   VT_LEFT u_lite_slave.response_code_held[1]$_SDFFE_PN0P_/D -47.7 ps
   VT_LEFT u_lite_slave.read_response_valid$_SDFFE_PP0P_/D -43.4 ps
   VT_LEFT u_lite_slave.write_response_valid$_SDFFE_PP0P_/D -38.9 ps
   VT_LEFT u_lite_slave.response_code_held[0]$_SDFFE_PN0P_/D -27.6 ps

All start at ``rst_n``, whose budget counts from ``clk``'s reference
register, and cross the spine. With the chain they passed because the
chain held ``lite_clk`` 21 ps after ``clk`` at SS after routing. The trial
was stopped there, and the finish and sign-off were not run.

Conclusion
----------

The trunk is not in the flow. ``lite_clk`` needs an SS target after
``clk``'s reference register, not the mean of the two corners, and a
balance on extracted wires like ``clk``'s leaves get in the repair after
routing. Neither was tried.
