top_clock_5: lite_clk trunk, gate balance and routed lag trim
=============================================================

This trial completes the ``lite_clk`` distribution from the tap region. On
top of ``top_clock_4`` it has two changes:

* BUFx4 delay buffers go in ahead of the roots of ``lite_clk``'s ungated
  tree until its registers meet the gated registers' mean at SS.
* The repair after routing reads the lag on extracted wires. Over 50 ps it
  takes the pin's delay buffers from the tree stage out again, one at a
  time, and under 20 ps it adds BUFx4 ahead of the trunk, up to four.

It ran from global placement to the final database at eight threads in a
copy of ``top_eco_5``'s build, followed by sign-off's slack and clocks and
the flat clock report. Two stages stopped on faults of the scripts and ran
again:

* The tree stage of ``e6d85c0`` stopped on the tree builder's dummy loads,
  whose outputs drive no net (``invalid command name "NULL"``). The walk
  down the ungated tree skips them (``010c6d9``).
* The repair after routing of ``02ee72a`` read the lag with a procedure of
  the tree stage that it does not load (``invalid command name
  "register_arrivals"``). It now reads the sign-off helper's mean arrivals
  (``64a8e0e``), and the stage ran again from the same routed database.

Result
------

::

   lite_clk ungated delay buffers 2, -2.2 ps behind the gated mean at SS
   lite_clk delay buffers 2, -12.9 ps short of its lag after clk at SS
   LITE_LAG routed 53.1 ps after clk's mean at SS, 1 delay buffers removed, 0 added, 27.1 ps
   GATE_DELAY u_lite_slave.u_read_data_gate.u_icg: setup -8.9 ps, 1 buffers

Register means from the stage logs, late at SS and early at FF (the lag is
``lite_clk`` minus ``clk``):

===================  =======================  =======================
stage                chain (``top_eco_5``)    trunk (``top_clock_5``)
===================  =======================  =======================
tree                 +35.9 ps SS, -22.6 FF    +42.8 ps SS, +24.2 FF
global route         +26.0 ps SS, -33.5 FF    +59.0 ps SS, +36.7 FF
routed, extracted    +21.0 ps SS, -40.3 FF    +53.1 ps SS, +31.5 FF
after the repair     +21.2 ps SS, -40.4 FF    +38.4 ps SS, +23.1 FF
===================  =======================  =======================

The trunk now tracks ``clk`` across corners, and the BUFx4 step of about
26 ps at SS overshot the 30 ps target at the tree stage. Unlike in
``top_clock_3``, routing moved the lag later, not earlier, so the trim took
one buffer out. The mean after the repair includes the 32 read data
registers behind the gate that got a delay buffer for ``rst_n``.

Sign-off's slack and clocks passed on the final database, and so did the
flat clock report:

::

   PASS  slack        36 of 36 items passed, 203 s
   PASS  clocks       16 of 16 items passed, 588 s
   figures: period_ns=1 setup_slack_ns=0.006572 hold_slack_ns=0.0034
   PASS clk insertion: 545.2 ps, limit 600 ps
   PASS clk skew: 94.2 ps (451.0 to 545.2), limit 100 ps
   PASS lite_clk insertion: 568.0 ps, limit 600 ps
   PASS lite_clk skew: 35.0 ps (533.0 to 568.0), limit 100 ps

The crossings, worst slack on sign-off's parasitics with the functional
constraints (an OpenSTA session on sign-off's exported database):

===================================  =============  ===============
path group                           ``top_eco_5``  ``top_clock_5``
===================================  =============  ===============
``lite_clk`` to ``clk``, setup SS    +29.5 ps       +52.0 ps
``rst_n`` to ``lite_clk``, setup SS  +12.2 ps       +6.6 ps
``clk`` to ``lite_clk``, hold FF     +54.4 ps       +16.4 ps
``rst_n`` to ``lite_clk``, hold FF   +57.1 ps       +16.5 ps
``lite_clk`` to ``clk``, hold FF     +12.1 ps       +23.7 ps
===================================  =============  ===============

The trunk leaves ``lite_clk`` after ``clk`` at FF too, so the hold margins
of the paths into ``lite_clk`` fell by about 40 ps, and the ``rst_n`` setup
margin is thinner. The rest of the sign-off (DRC, LVS, power and the other
checks) was not run on this database. The ``lite_clk`` clock cells went
from 15 BUFx4 to 8 BUFx16f and 3 BUFx4, besides the tree builder's leaves.
