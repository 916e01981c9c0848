eco_route_1
===========

Trials of the top's route after the repair, on the repaired placement of
``park_enable_1``, whose incremental route kept 251 violations. The same
placement came out of ``release_24`` and ``release_25`` (commits ``42112a0``
and ``efb48fd``), two ``make signoff`` runs of the same design inputs. Their
tops matched ``park_enable_1`` figure for figure up to the repair (32,613
cells at global route, 240 cells placed by the repair, 9 setup and 2 clock
swaps), and their bank finished as in ``release_22`` (21,237 cells, setup
+29 ps and hold +9 ps at FF in the flow). Trials 4 and 5 ran the stage's
command by hand on ``release_25``'s routed top at 6 threads.

The violations (144 shorts, 76 end-of-line keep-outs, 17 spacing) lie beside
the port pins of both pin bands (y from 0 to 20 um and from 480 to 511 um) and
in the 60 um spine column (x from 144 to 172 um). 182 of the 233 located ones
are near cells that the repair did not move. The power grid's special wires
are the same as in the routed database (compared by hash), and no net has a
non-default rule.

.. list-table:: Routes of the repaired placement
   :header-rows: 1

   * - trial
     - route after the first pass stopped on DRT-1231 (``net7231``)
     - violations by iteration
     - result
   * - 1 (``a9176b1``)
     - incremental, then every signal wire removed and every net routed on
       the kept guides, same session
     - 13,908, 2,824, 2,061, 326, 252, 251, ...
     - 251
   * - 2 (scratch script)
     - placement written after the repair, new session, every signal wire
       removed, new global route, every net routed
     - 13,389, 2,241, 1,795, 85, 11, 11, 0
     - 0, 438,421 um, 17 min
   * - 3 (``efb48fd``, ``release_25``)
     - incremental, then every signal wire removed, new global route and
       every net routed, same session
     - 13,542, 2,611, 1,991, ..., 251
     - 251, stage stopped
   * - 4 (``d744b66``)
     - incremental, then as trial 2 in a new session started by the stage
     - 13,124, 2,191, 1,727, 124, 1, 0
     - 0 in 15 min, but setup -31.6 ps and hold at FF -21.6 ps
   * - 5 (``32f78c6``)
     - ``net7231`` cleared, the database written with every other wire and
       the guides, incremental route in a new session
     - 733, 17, 10, 1, 1, 0
     - 0 in 5.8 min, setup -7.9 ps, hold at FF +10.1 ps

Every run in the session of the stopped router ended with the same 251
violations, whatever it routed again, and every run in a new session ended
with none. We take it that the stopped router leaves state behind in its
session. What that state is was not traced.

A new global route gives every net new wires, and in trial 4 the repair's
timing did not hold::

    FIGURES stage 5_2_eco_before ... setup_slack_slow_ns 0.001 ... hold_slack_fast_ns -0.003 cells 32613
    FIGURES stage 5_2_eco ... setup_slack_slow_ns -0.032 ... hold_slack_fast_ns -0.022 cells 32853
    FIGURES stage 5_2_eco_shift ... hold_slack_fast_ns -0.012

The worst setup path ran from ``log_wready`` into ``u_log.u_fifo.park[147]``
and the worst hold path from ``g_link[3].u_link.counter_value[10]`` into
``g_link[2].u_link.alloc_result_sequence[2]``. Trial 5 kept every other wire,
so the repair's timing held, and the last setup paths are the ``rst_n`` paths
into the ``lite_clk`` read data that the finish stage's polish swaps to
SLVT::

    ECO_ROUTE pass 1 stopped (DRT-1231), 1 nets cleared for a new session: net7231
    ECO_ROUTE pass 2 routed in a new session
    ROUTER_VIOLATIONS 0
    FIGURES stage 5_2_eco ... setup_slack_slow_ns -0.008 ... hold_slack_fast_ns 0.010 cells 32853
    FIGURES stage 5_2_eco_shift ... hold_slack_fast_ns 0.010

The stage now works as in trial 5 (``32f78c6``): a router that stops or
ends with violations has the named nets cleared, and the route goes on in a
new session, up to four. ``release_24`` was stopped by hand at the top's
global route, since its repair would have met trial 1's route.
``release_25`` stopped in the top's repair with ``ECO_ROUTE pass 3 full
route: 251 violations``. Neither ran sign-off, and no finish stage ran on
trials 4 and 5.
