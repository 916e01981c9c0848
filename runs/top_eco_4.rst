top_eco_4: the repair after routing against release_4's three sign-off misses
=============================================================================

``release_4`` failed the top's sign-off on three items, and each was traced
to the repair after routing (``flow/common/eco.tcl``) on that build's own
databases, read in a probe session with its final SPEF:

* Clock pin slew, 73.9 ps at TT on 8 flops. The leaf net
  ``clkbuf_leaf_split_net6906`` (a BUFx4 at y = 96 um, flops up to
  y = 136 um) had two flops at y = 10 um. The clock cut put their new buffer
  at their centre, so the driver's net still ran the 86 um to it, and its
  near flops read 85 to 95 ps at the slow corner.
* Hold -1.5 ps at FF on the scan step into ``u_registers.response_data[1]``.
  The capture clock runs through ``clkbuf_eco_slew12443``, a buffer of the
  same cuts. The repair's hold pass timed its nets with no parasitics
  (EST-0027, "using wire load models"), and routed, the capture clock came
  out about 9 ps later.
* Setup -1.2 ps at SS on ``rst_n`` into the enable of
  ``u_lite_slave.u_read_data_gate``. The path's eleven cells were SLVT
  already (317 ps of cells and wire across the spine); the gate's
  ``lite_clk`` arrives at 406 ps, its registers' at 524 to 541 ps.

Changes
-------

* The far group of a cut leaf gets a twin of the driver beside it, fed from
  the driver's input, so that the near loads lose the long wire. The twin's
  net is then cut again and its group gets a buffer at its centre.
* After the parasitics are read, the source of estimates is set to
  placement (``est::set_parasitics_src``). Every net that the stage creates
  or whose pins change is estimated from placement before the repair, and
  the resizer then estimates its own buffers' nets the same way.
* A clock gate whose enable misses the setup target (10 ps) at SS gets up to
  two BUFx4 ahead of its clock pin, where its clock's registers span under
  50 ps with the delay.
* The finish swaps Vt on the routed database, on the repair's own SPEF, for
  endpoints under a target: LVT to SLVT for setup, SLVT to LVT for hold in
  both modes, each swap kept where the endpoint improves and the other check
  through the cell stays at the target. No wire changes.

Trial
-----

The stages ran by hand with the Makefile's settings at six and eight
threads, from ``release_4``'s routed top database (``5_route.odb``) and bank
views. The first form, at the repair's old settings (hold margin 8 ps, clock
slew target 64 ps at SS), recognised a changed net by its pin count::

   ROUTED_BALANCE latest sink 564.1 ps, 170 leaves delayed by 170 buffers
   CLOCK_SLEW twin clkbuf_leaf_split_net6906: 2 of 11 loads,  97 um from the driver
   CLOCK_SLEW split clkbuf_eco_twin0_net: 2 of 2 loads,  97 um from the driver
   ESTIMATED_NETS 185
   GATE_DELAY u_registers.u_ring_read.g_lane[0].u_gate.u_icg: setup -29.6 ps, none, since clk's registers span 93.3 ps
   GATE_DELAY u_lite_slave.u_read_data_gate.u_icg: setup -8.0 ps, 1 buffers
   VT_PASS setup 1 endpoints 13 worst -1861.1 ps
   [INFO RSZ-0032] Inserted 176 hold buffers.
   [INFO RSZ-0033] No hold violations found.
   ECO_CHANGES placed 375 setup_swaps 22 clock_swaps 4
   ROUTER_VIOLATIONS 0
   FIGURES stage 5_2_eco ... setup_slack_slow_ns 0.010 ... hold_slack_fast_ns 0.001 ...
   FIGURES stage 5_2_eco_shift ... hold_slack_fast_ns -0.000 ...
   POLISH_SWAPS func setup 0 hold 0
   POLISH_LEFT hold u_inbound_pipe.request1[9]$_DFF_P_/D -0.1 ps

The top's sign-off, run on the finished database with ``--only
slack,clocks`` and ``release_4``'s bank::

   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row cgn_top:slack:*: remove the row
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 60.074 ps (at most 60), u_outbound_pipe.u_completion_buffer.g_entry[30].payload[9]$_DFF_P_/CLK; 1 of 7256 pins over
   figures: period_ns=1 setup_slack_ns=0.009726 hold_slack_ns=0.001411

The flat clock report (``scripts/flat.py clock``) on the finished netlist
and SPEF with ``release_4``'s signed-off bank::

   PASS clk insertion: 566.0 ps, limit 600 ps
   PASS clk skew: 95.8 ps (470.2 to 566.0), limit 100 ps
   PASS lite_clk insertion: 568.8 ps, limit 600 ps
   PASS lite_clk skew: 45.5 ps (523.3 to 568.8), limit 100 ps

=================================  ===============  ==============
                                   ``release_4``    this trial
=================================  ===============  ==============
setup, top sign-off (SS)           -1.2 ps          +9.7 ps
hold, top sign-off (FF)            -1.5 ps          +1.4 ps
clock pins over 60 ps (TT)         8, at 73.9 ps    1, at 60.07 ps
``clk`` flat, insertion and skew   563.6, 110.0 ps  566.0, 95.8 ps
``lite_clk`` flat                  540.8, 16.8 ps   568.8, 45.5 ps
repair's hold buffers              324              176
=================================  ===============  ==============

Diagnosis and what followed
---------------------------

The twin removed the 8 slow pins, and the estimates brought the repair's
hold within a few picoseconds of the routed figure. Two margins were still
short: hold ended at +1 ps (func) and -0.0 ps (shift) on the repair's own
extraction after every wire was routed again, and one pin that read
64.0 ps at SS read 60.07 ps at TT, a ratio of 6.5% where the slew target of
64 ps had assumed 8 to 12%. The polish found no SLVT cell on the hold path
that was left. The top's repair therefore runs at a hold margin of 12 ps
and a clock slew target of 60 ps at SS (``fc9d9ec``), and the pending rows
of the three misses were removed, since a row under which nothing fails
must go.

Second trial: the settings of ``fc9d9ec``
-----------------------------------------

The same stages from the same database at six threads, with a hold margin
of 12 ps, a clock slew target of 60 ps at SS and changed nets known by their
pins' names::

   CLOCK_SLEW driver clkbuf_2_3_0_u_outbound_pipe.u_completion_buffer.g_entry\[30\].static_clk BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
   ESTIMATED_NETS 242
   [INFO RSZ-0032] Inserted 320 hold buffers.
   ECO_CHANGES placed 500 setup_swaps 22 clock_swaps 6
   ROUTER_VIOLATIONS 0
   FIGURES stage 5_2_eco ... setup_slack_slow_ns 0.009 ... hold_slack_fast_ns 0.004 ...
   FIGURES stage 5_2_eco_shift ... hold_slack_fast_ns 0.004 ...
   POLISH_SWAPS func setup 0 hold 0
   POLISH_SWAPS shift hold 0

The top's sign-off, ``--only slack,clocks``, with ``release_4``'s bank::

   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 60.256 ps (at most 60), u_outbound_pipe.u_completion_buffer.g_entry[30].payload[9]$_DFF_P_/CLK; 2 of 7256 pins over
   figures: period_ns=1 setup_slack_ns=0.009607 hold_slack_ns=0.003748

The own scripts on that database, flat through both levels::

   PASS setup func slow: WNS 9.6 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func slow: WNS 13.6 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func fast: WNS 3.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS setup shift slow: WNS 6464.3 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift slow: WNS 34.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift fast: WNS 3.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS clk insertion: 565.2 ps, limit 600 ps
   PASS clk skew: 95.9 ps (469.3 to 565.2), limit 100 ps
   PASS lite_clk insertion: 569.1 ps, limit 600 ps
   PASS lite_clk skew: 45.8 ps (523.3 to 569.1), limit 100 ps

The leaf of ``g_entry[30]`` is held by its wire, not its driver: a BUFx16f
with 21 fF of load, whose farthest flop lies 36 um away and reads 62.6 ps at
SS on the repair's extraction. Its loads all lie within the cut's 50 um, so
no cut was made, and the faster driver left the pin 0.2 ps slower at TT
after routing again. At SS the flow read 16 clock pins over 58 ps, among
them the near flops of the twinned ``request1`` leaf at up to 67.3 ps, which
sign-off read under 60 ps at TT. Where a wire sets the slew, the two corners
differ little, so a target at SS does not cover TT by a fixed ratio.

Third trial: a leaf held by its wire is halved
----------------------------------------------

A leaf that is still over the target after its driver's swap, with every
load within 50 um, now has the half of its loads away from the driver moved
to a twin of the driver, with no level added; the target at SS is 56 ps. The
same stages from the same database at six threads::

   CLOCK_SLEW half clknet_2_3_0_u_outbound_pipe.u_completion_buffer.g_entry\[30\].static_clk: 6 of 13 loads,  37 um from the driver
   CLOCK_SLEW half clknet_2_3_0_u_outbound_pipe.u_completion_buffer.g_entry\[5\].static_clk: 6 of 13 loads,  38 um from the driver
   CLOCK_SLEW twin clknet_leaf_3_u_outbound_pipe.stage_clk: 3 of 12 loads,  74 um from the driver
   [INFO RSZ-0032] Inserted 323 hold buffers.
   ECO_CHANGES placed 507 setup_swaps 22 clock_swaps 7
   ROUTER_VIOLATIONS 0
   FIGURES stage 5_2_eco ... setup_slack_slow_ns 0.009 ... hold_slack_fast_ns 0.004 ...
   FIGURES stage 5_2_eco_shift ... hold_slack_fast_ns 0.004 ...

The top's sign-off, ``--only clocks,slack``, with ``release_4``'s bank::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1 setup_slack_ns=0.009202 hold_slack_ns=0.003763

The worst clock pin read 56.9 ps at TT (``u_outbound_pipe.request1[65]``,
on the twinned leaf's near side, 67.7 ps at SS in the flow), and port skew
33.2 ps for ``clk``. The flat clock report read ``clk`` 565.3 ps and 96.1 ps
(469.2 to 565.3 ps) and ``lite_clk`` 569.4 ps and 45.2 ps, all passing.

=================================  ===============  ===============  ===============
                                   first trial      second trial     third trial
=================================  ===============  ===============  ===============
setup, top sign-off (SS)           +9.7 ps          +9.6 ps          +9.2 ps
hold, top sign-off (FF)            +1.4 ps          +3.7 ps          +3.8 ps
clock pins over 60 ps (TT)         1, 60.07 ps      2, 60.26 ps      none, 56.9 ps
``clk`` flat, insertion and skew   566.0, 95.8 ps   565.2, 95.9 ps   565.3, 96.1 ps
repair's hold buffers              176              320              323
=================================  ===============  ===============  ===============

What failed or was not run
--------------------------

* A first form read the gates' slack in seconds and so delayed every gate
  under the target, five of them on ``clk``, by one buffer each. Five
  endpoints were left at -13.7 ps after the Vt pass, and the run was stopped
  before routing. The endpoints were not listed. One of the five gates,
  ``u_log.u_writer.u_data_gate``, clocks the register that ``release_4``'s
  input paths took as their reference, a likely cause that was not
  confirmed. The span rule came from this run.
* A second form read a path end after a timing update had freed it and
  stopped with an assertion in the timer; the path ends are now read out
  before any change.
* The Vt pass's first line still reads a worst slack of -1,861 ps: it is the
  timer's running worst after the swaps, and the next search finds no
  endpoint under the target. The cause of the running figure was not
  traced.
* Only the slack and clocks groups of the sign-off ran on these trials, and
  the bank was ``release_4``'s. The own scripts' flat timing ran on the
  second trial only.
* Each trial started from ``release_4``'s routed database. The clean build
  ``release_5`` of ``fc9d9ec`` gave the top's other placement outcome, so
  its routed database differs from the trials'.
