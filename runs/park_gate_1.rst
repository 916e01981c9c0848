park_gate_1
===========

Trial build of both levels from commit ``6628b93`` (the log writer and the
log FIFO and packer mends, without the bank mends), with the bank taken from
a build of ``a45d127``, whose bank sources are the same. It ran ``make
handoff`` at the pinned thread counts and was stopped during the top's
detailed routing, once global routing had shown the cause below.

The log FIFO's park register holds the beat behind the one that W holds,
and its load depends on ``log_wready``. The mend had the load drive a clock
gate. That gate sits near the root of its branch, at about 300 ps of
insertion against about 490 ps at the spine's flops, while ``log_wready``
arrives 500 ps into the cycle, so the gate's enable check missed::

   Startpoint: log_wready (input port clocked by clk)
   Endpoint: u_log.u_fifo.u_park_gate.u_icg
                         299.4 1299.4   clock network delay (propagated)
                         -45.0 1224.4   library setup time
                               -35.9   slack (VIOLATED)

No other endpoint was below +3.1 ps at global route. The park register now
loads through its own enable (a hold multiplexer ahead of each flop), so the
same path ends at the flops' data pins, on the late branch. The change is in
``cgn_log_fifo`` (commit ``2c58aa4``). fifostall, flushedge,
logstall and logring passed again at depth 16.

.. list-table::
   :header-rows: 1

   * - top stage
     - figure
     - ``park_gate_1``
   * - placement
     - cells, utilisation
     - 26,740, 80.8%
   * - global route, before repair
     - setup at SS
     - -41 ps
   * - global route
     - setup at SS, hold at FF
     - -35.9 ps, +6 ps
   * - global route
     - flat estimate of ``clk``, insertion and skew
     - 560.8 ps, 114.8 ps

The flat skew estimate is set by two ``u_outbound_pipe.request1`` flops on a
leaf split at 560 ps, against a spine range of 470 to 516 ps for the other
flops. The build was stopped before the repair after routing, which balances
the clock on extracted parasitics, so whether it closes the skew was not
seen here.
