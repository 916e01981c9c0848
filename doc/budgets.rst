Hiunchuli-CGN partition budgets
===============================

One hardened ``cgn_bank`` is placed four times, mirrored, so one set of port
budgets has to hold in all four placements. Every bank input is registered at
its pin and every output comes from a register. The spine has a launch and a
return register for each bank beside that bank's pin group. A bank link is
then a path between two registers in each direction, and the budget only
splits the cycle between the wire in the spine and the few cells inside the
bank.

Bank port budgets
-----------------

.. list-table:: ``cgn_bank`` functional constraints
   :header-rows: 1

   * - item
     - value
   * - ``clk``
     - 1,000 ps, 30 ps setup and 10 ps hold uncertainty
   * - input delay, every input but ``clk``
     - 750 ps max, 0 min
   * - output delay, every output
     - 750 ps max, 0 min
   * - reference
     - ``clk`` at the register nearest the mean register arrival
   * - derate
     - 5% early and late, 10% on the SRAM cells
   * - drive and load
     - BUFx4 on every input (left out of the timing views), 4 fF on every
       output
   * - ``scan_en``
     - 0 by case analysis
   * - shift mode
     - 10 ns clock, 3,000 ps max and 0 min on every port, ``scan_en`` at 1

The spine takes 750 ps of each cycle for the wire between its own register
and the bank pin, in both directions.

* Inside the bank, 1,000 - 750 - 30 = 220 ps is left for the path from a pin
  to its register or from a register to its pin. That holds a buffer and a
  few micrometres of wire.
* Inside the spine, 750 ps covers the clock to output of the launch register
  and at most about 80 um of wire to the far end of the pin group.
* The delays count from the clock at the port registers, not from the bank's
  ``clk`` pin. The spine's link registers and the bank's flops sit at about
  the same insertion, because the top's bank branch is balanced to the
  spine's mean register arrival (the banks' flops came about 50 ps later once
  routed, ``top_route_3``). The bank's own insertion (273 ps,
  ``bank_route_2``) is therefore not charged to its ports.
* The minimum of 0 asks the bank to take its inputs at the edge at which the
  spine launches them. The bank's own hold repair keeps 8 ps on extracted
  wires after routing, for the 4 to 6 ps that flat timing loses against the
  bank timed alone, and 12 ps before routing (the plan's hold repair
  budget). Release 1.3 kept 25 ps before routing.

Alone, the bank met both budgets at sign-off with +16.2 ps of setup and +14.1
ps of hold over all its paths, and its port registers sat within 16 ps of the
mean arrival against a limit of 50 ps (``bank_route_2``).

Measured in the four placements
-------------------------------

``scripts/bank_port_slack.tcl`` loads the routed top with its SPEF, the
bank's slow and fast Liberty views and the top's functional SDC with the tree
built, and reports the worst slack of the paths that end at each bank's input
pins or pass through its output pins. Setup is at the slow corner and hold at
the fast one. It was run from the repository root with

::

   TOP_DIR=build/cgn_top BANK_DIR=build/cgn_bank THREADS=2 \
       openroad -exit -no_init -threads 2 scripts/bank_port_slack.tcl

on the build of the release run (``release_3``).

.. table:: Worst slack at the bank pins in ps (``release_3``)

   ========  ==============  ====  ========  =========  =======  ========
   bank      interface       pins  setup in  setup out  hold in  hold out
   ========  ==============  ====  ========  =========  =======  ========
   u_bank0   reset              1     579.7          -    118.0         -
   u_bank0   configuration     23     581.4      633.8     86.1      46.5
   u_bank0   lookup            33     510.0      655.2     73.5      11.7
   u_bank0   hairpin           44     478.7      650.3     65.3      16.6
   u_bank0   allocation        43     422.2      626.7     91.7      20.7
   u_bank0   event             33     705.9      650.3     58.7      25.6
   u_bank0   guard              1         -      625.7        -      50.0
   u_bank0   counter           35     672.0      633.5     65.4      38.1
   u_bank0   scan              13     424.6      497.1    225.7      90.0
   u_bank1   reset              1     576.7          -    120.2         -
   u_bank1   configuration     23     581.0      695.0     86.9      17.0
   u_bank1   lookup            33     514.1      691.9     80.8      12.7
   u_bank1   hairpin           44     473.5      650.6     79.6      14.5
   u_bank1   allocation        43     470.3      673.3     69.2      13.7
   u_bank1   event             33     653.4      620.6     83.1      13.5
   u_bank1   guard              1         -      680.0        -      22.8
   u_bank1   counter           35     547.2      612.5    128.5      23.4
   u_bank1   scan              13     332.4      408.2    243.3     135.5
   u_bank2   reset              1     568.4          -    128.0         -
   u_bank2   configuration     23     595.9      658.5     76.4      38.0
   u_bank2   lookup            33     550.4      673.5     86.1      19.4
   u_bank2   hairpin           44     513.0      645.7     70.1      13.6
   u_bank2   allocation        43     411.5      610.5     61.7      24.5
   u_bank2   event             33     689.9      630.8     61.1      22.9
   u_bank2   guard              1         -      640.4        -      46.3
   u_bank2   counter           35     603.5      648.9     65.4      36.4
   u_bank2   scan              13     411.5      499.6    217.9      76.3
   u_bank3   reset              1     569.9          -    126.2         -
   u_bank3   configuration     23     594.1      677.5     76.2      24.8
   u_bank3   lookup            33     554.3      669.1     75.0      19.6
   u_bank3   hairpin           44     512.7      629.7     77.0      16.0
   u_bank3   allocation        43     467.2      649.9     70.0      11.6
   u_bank3   event             33     638.8      618.5     88.5      20.3
   u_bank3   guard              1         -      665.8        -      34.8
   u_bank3   counter           35     556.2      643.0    124.2      24.6
   u_bank3   scan              13     333.6      424.4    259.3     114.0
   ========  ==============  ====  ========  =========  =======  ========

A dash marks a direction that the interface does not have. The scan inputs
are timed through ``scan_in``, since ``scan_en`` is held at 0.

Every link meets both checks in all four placements. The least setup slack is
411.5 ps into ``u_bank2``'s allocation pins and the least hold slack 11.6 ps
out of ``u_bank3``'s allocation pins. The same interface varies by up to
124.8 ps between the four placements (setup into the counter pins).

The scan outputs now end at a flop beside each ``scan_out`` port, so the path
from a south bank's chain end no longer crosses the die to the north band in
one cycle. Their least slack is 76.3 ps of hold out of ``u_bank2`` (the
first pass read -39.3 ps of setup out of ``u_bank1``, ``top_route_3``).
