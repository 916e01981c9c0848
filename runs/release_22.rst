release_22: the log and bank repairs laid out, stopped at the top's finish stage
================================================================================

Commit ``f00bbbb`` was cloned into an empty folder beside the locked project
files, ``build/`` was linked to an empty folder, and ``make signoff`` ran from
03:42 to 05:11 at the pinned thread counts. Nothing was stopped or rerun. The
bank was finished with its views and GDS. The top was routed without a
violation, and then the finish stage stopped on a segmentation fault in the
timing polish, so no sign-off, hand-off or own script ran and ``make
signoff`` ended with status 2::

    openroad -exit -no_init flow/common/finish.tcl > build/cgn_top/logs/6_final.log
    Signal 11 received
     2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin
    make[1]: *** [flow/cgn_top/top.mk:235: build/cgn_top/6_final.odb] Error 139
    make: *** [Makefile:485: handoff] Error 2

The polish reads every setup endpoint under its 3 ps target at SS with
``find_timing_paths`` and walks their cells. It had never met more than one
such endpoint before. Here the repair after routing left 40 endpoints below
zero, which is the real failure of the run. The crash itself was not
reduced to a small case.

Bank
----

The bank with the bank mends (queue marker, per-entry hairpin wait) and the
held row's reset finished as before, with 190 cells more at global route
than ``release_20``'s bank (21,044)::

    FIGURES stage 5_1_grt ... setup_slack_slow_ns 0.024 ... hold_slack_fast_ns 0.005 cells 21234 ... utilisation_pct 52.1
    FIGURES stage 6_final ... setup_slack_slow_ns 0.029 ... hold_slack_fast_ns 0.009 cells 21237 ... utilisation_pct 93.7

Top
---

Two groups of paths missed setup at SS after the repair after routing::

    rst_n     port  -47.2   (into u_lite_slave.lite_rdata, lite_clk)
    log_wready port  -23.4  (into u_log.u_fifo.park, 512 flops)

``rst_n`` into the ``lite_clk`` read data had +24.9 ps at global route and
+39.7 ps on extracted wires before the repair. The repair's hold pass then
put three HB4xp67 cells on it (88 to 91 ps each at SS), for hold at FF against
a ``lite_clk`` that routing had moved late: the registers' lag after ``clk``'s
mean went from 24.7 ps at the tree stage to 54.3 ps, because ``clk``'s mean
came 17 ps earlier on extracted wires and ``lite_clk``'s 13 ps later. The lag
step found no pin buffer to take out::

    LITE_LAG routed 54.3 ps after clk's mean at SS, 0 delay buffers removed, 0 added, 54.3 ps, over the ceiling

The log FIFO's park register loads from ``log_wready``, which arrives 500 ps
into the cycle, through a 512-way fan-out, and its flops came out on leaves
of three slice trees at 385 to 410 ps of capture clock, 50 to 85 ps ahead of
the port's reference register::

    log_wready (in)                    993.5
    place3291/Y (BUFx12f)  fanout 9   1210.0
    u_log.u_fifo.park[381]/D          1360.5
    clock network delay (propagated)   385.1
    slack (VIOLATED)                   -23.4

.. list-table:: Top against ``release_20`` (the base top of release 1.5)
   :header-rows: 1

   * - stage
     - figure
     - ``release_20``
     - ``release_22``
   * - placement
     - cells
     - 25,295
     - 27,762
   * - global route
     - setup at SS, hold at FF
     - met
     - -13.5 ps, +6 ps
   * - repair after routing
     - setup at SS, hold at FF
     - +9.3 ps, +5.4 ps (sign-off)
     - -47.2 ps, +8 ps (flow)
   * - repair after routing
     - flat ``clk`` estimate
     -
     - 503.8 ps, 97.7 ps

What followed
-------------

The park register now follows the macro output whenever it is not parked,
so that its enable is only ``!parked || read_taken``, one gate after the W
handshake instead of the whole park decision (commit after ``f00bbbb``, with
the log cases passing at depths 8, 16 and 32). It closed those paths in the
trial ``park_enable_1``, whose repair after routing then stopped in the
detailed router. The ``rst_n`` into ``lite_clk`` misses need the
hold pass to keep setup on crossing paths, or a ``lite_clk`` lag held inside
its window after routing, and neither is built. Not run in this build: both
levels' sign-off, the hand-off, the own scripts, the scan flush and the
four-state check on netlists (the four-state check on the RTL passed before
the run). Excerpt: ``runs/excerpts/release_22_flow.txt``.
