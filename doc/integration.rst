Hiunchuli-CGN integration notes
===============================

The chip takes ``cgn_top`` as one hard block of 301.97 x 513.84 um, with the
four banks and all 38 SRAM macros inside it. Its packet ports and ``clk`` are
in the south pin band, its log, register, reset and scan ports in the north
band (see *Hiunchuli-CGN floorplan*, section "Pins"). The ports, formats and
behaviour are given in *Hiunchuli-CGN interface*. These notes give what the
chip has to provide around the block. Figures name the run that made them and
will be refreshed from the final run.

Clocks
------

``clk`` runs at 1.0 GHz and ``lite_clk`` at 500 MHz. Both must come from the
chip's clock unit, edge-aligned, so that every rising edge of ``lite_clk`` is
also a rising edge of ``clk``. The paths between them are timed as ordinary
single-cycle paths of 1 ns, with no exception, so any skew between the two
clocks at the block's pins is taken from those paths. The SDC allows 30 ps of
uncertainty for setup and 10 ps for hold on both clocks.

The block's tree brings every register to a common insertion, and its port
budgets count from that insertion, not from the clock pin. Each delay in the
SDC refers to the register whose clock arrives nearest the mean of all
register arrivals. The chip must therefore balance the registers of the
external packet pipeline, the log fabric and the register master to the same
insertion, as if they sat inside the block.

.. list-table:: Mean register arrival after the clock pin (``release_12``, release 1.3)
   :header-rows: 1

   * - clock
     - slow corner
     - fast corner
   * - ``clk``
     - 471.1 ps
     - 325.1 ps
   * - ``lite_clk``
     - 509.5 ps
     - 348.2 ps

Resets
------

Both resets are active low and synchronous, because the kit's scan flop has
no asynchronous reset. Each must be driven from a register on its own clock,
and it is timed like data (see the port budgets below).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - inside the block
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - a pin register, then one more stage to the spine, the banks and the
       log, then each bank's pin register. The register port also samples
       the pin on ``lite_clk``.
   * - ``lite_rst_n``
     - ``lite_clk``
     - 2 ``lite_clk`` cycles
     - the register port's ``lite_clk`` registers straight from the pin, and
       its ``clk`` side through one ``lite_clk`` register

Power-up must apply both resets together. Only both low in the same cycle
clear the log port's burst state, so a core reset alone lets bursts already
issued on AXI4 complete. Either reset may otherwise be applied at any time.

Port budgets
------------

The budgets come from the functional SDC. A maximum delay is the time the
chip's logic may take outside the block, counted from the clock at the mean
register arrival. The minimum of 0 asks the chip to hold each input until
that edge.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
     - left inside, less 30 ps
   * - packet, ``in_*`` and ``out_*``
     - ``clk``
     - 400, 0 ps
     - 400, 0 ps
     - 570 ps
   * - log, ``log_*``
     - ``clk``
     - 500, 0 ps
     - 500, 0 ps
     - 470 ps
   * - register port, ``lite_*`` (``lite_rst_n`` and ``lite_irq`` included)
     - ``lite_clk``
     - 900, 0 ps
     - 900, 0 ps
     - 1,070 ps
   * - ``rst_n``, ``scan_in``
     - ``clk``
     - 500, 0 ps
     -
     - 470 ps
   * - ``scan_out``
     - ``clk``
     -
     - 500, 0 ps
     - 470 ps

Every input is driven by a BUFx4 and every output loads 4 fF. ``scan_en`` is
held at 0 by case analysis, so the chip must keep it low in functional
operation. In the shift mode both clocks run at 10 ns and every port has 3.0
ns of input and output delay.

Supply and bumps
----------------

The block's supply pins are its M9 straps, 1.6 um wide on a 10.8 um pitch in
VDD and VSS pairs, running the full height of the block. The block drew 249
mW at the first full pass's sign-off, about 1.6 W/mm\ :sup:`2`
(``top_route_3``). Its share of the static drop is 2% of 0.7 V, and the bank
inside it takes another 1%.

The chip must feed the block from bumps on a square array of 40 um pitch
(never above 50 um), VDD and VSS on alternate sites, each with a 16 um pad
that lands on every M9 strap of its net under the pad. The floorplan note
derives the array from the drop budget. On the 100 um array of the first pass
the drop read 15.8% on VDD and 16.4% on VSS (``top_route_3``). With the 40 um
array and the present grid the sign-off analysis of the first clean run
(``release_1_0``) read 0.94% on VDD and 0.88% on VSS at 247 mW.

Scan
----

The block has 40 scan chains with one ``scan_in`` and one ``scan_out`` bit
each, and one ``scan_en`` for all of them.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 23, six through each bank (``6b`` to ``6b+5``)
     - ``clk``
     - 626 or 627 (``bank_route_2``)
   * - 24 to 38, spine
     - ``clk``
     - 468 or 469 (``top_route_3``)
   * - 39, spine register port
     - ``lite_clk``
     - 105 (``top_route_3``)

The flow now places one plain flop on the input and one on the output of
every chain, beside its port and on the chain's clock. Each chain is then two
flops longer than the counts above, and the wire between a far chain end and
its port is a path between two registers. The kit's scan flop has only an
inverted output, so every stage inverts, the port flops included.

The chip connects each ``scan_in`` and ``scan_out`` bit to its own tester
channel or to its chip-level chain. Shift runs at 100 MHz on both clocks with
``scan_en`` held at 1, as the shift SDC gives, and chain 39 needs
``lite_clk`` pulses. No chain crosses a clock.

Views and corners
-----------------

``make handoff`` collects the views of both levels in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - ``cgn_top``
     - ``cgn_bank``
   * - GDS
     - yes, with the four bank layouts merged
     - yes
   * - netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, ``func`` and ``shift``, as committed
     - yes
     - yes
   * - SDC, ``func`` and ``shift``, written from the routed database
     - yes
     - yes
   * - LEF, with pins and supply straps
     - yes
     - yes
   * - Liberty, slow, typical and fast
     - yes
     - yes

.. list-table:: Corners
   :header-rows: 1

   * - name
     - kit corner
     - use
   * - slow
     - SS, 0.63 V, 100 C
     - setup and hold
   * - typical
     - TT, 0.70 V, 25 C
     - power, drop and sign-off's clock checks
   * - fast
     - FF, 0.77 V, 0 C
     - hold

Timing carries 5% of on-chip variation on every cell and wire. The kit's
extraction rules have one corner, so each SPEF serves every timing corner. The
SRAM macros have no layout in the kit and are empty cells in both GDS files.

Each level's Liberty view is written in a session of its own corner, from an
SDC without a driving cell, so that neither the other corners' delays nor a
port driver reach its arcs. The clock tree latency in the top's view counts
the banks' own trees, as the clock report of the top gives it, without
derates like the rest of the view.
The committed SDC files source the sign-off tool's helper, which picks the
reference register of each port budget when the file is read. A chip's tools
have no such helper, so the hand-off also holds each level's SDC as written by
``write_sdc`` from the routed database (``*_resolved.sdc``). The constraints
were read there with the slow, typical and fast corners loaded together, so
each budget names one register, the one nearest the mean arrival at all three
corners, in a plain ``-clock``, ``-reference_pin`` form. The files set their
own units (ps and fF) and source nothing. Sign-off measures each corner in a
session of its own and can pick another register at each.

.. list-table:: Reference registers of the written SDC (``release_12``, release 1.3)
   :header-rows: 1

   * - level and mode
     - ``clk``
     - ``lite_clk``
   * - ``cgn_top``, ``func``
     - ``scan_out_flop_7``
     - ``scan_in_flop_39``
   * - ``cgn_top``, ``shift``
     - ``u_registers.taken_address[8]$_DFF_P_``
     - ``u_lite_slave.read_address[0]$_DFFE_PP_``
   * - ``cgn_bank``, ``func``
     - ``u_allocator.stage8_port[6]$_DFF_P_``
     -
   * - ``cgn_bank``, ``shift``
     - ``u_lookup_lane.stage6_index[7]$_DFF_P_``
     -

``make handoff`` loads each written SDC once in a plain OpenSTA session with
the hand-off's netlist and SPEF, and at the top with the bank's Liberty views.
It stops if a line is not read, if reading it gives a warning, or if a loaded
net has no parasitics, and it records the worst slack in the manifest beside
sign-off's. ``make handoff-sdc-test`` shows the check failing on the committed
SDC and on a budget whose register does not exist.

.. list-table:: Worst slack in ps with the written SDC, against sign-off (``release_12``, release 1.3)
   :header-rows: 1

   * - level and mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``cgn_top``, ``func``
     - 8.6 (6.6)
     - 168.8 (168.8)
     - 28.1 (26.6)
     - 4.2 (3.4)
   * - ``cgn_top``, ``shift``
     - 6,464.7 (6,463.7)
     - 6,671.4 (6,668.8)
     - 33.0 (26.6)
     - 2.5 (3.4)
   * - ``cgn_bank``, ``func``
     - 15.2 (15.2)
     - 109.7 (108.3)
     - 23.1 (23.1)
     - 8.3 (6.2)
   * - ``cgn_bank``, ``shift``
     - 6,760.4 (6,766.3)
     - 6,853.9 (6,858.3)
     - 29.2 (23.1)
     - 13.8 (6.2)

Functional timing agrees with sign-off to 2 ps. Shift does not, for a reason
in the kit's views. The kit's clock gate passes no rising edge in OpenSTA
while its scan enable is held at 1, so in shift every register behind a clock
gate is untimed and left out of the mean arrival. The shift files therefore
name another register than the functional ones, and the hold slack read with
them differs from sign-off's (better by up to 28 ps in ``release_3``,
6.9 ps in ``release_5`` and 9.8 ps in ``release_6``; in ``release_12`` 6.4 ps
better at SS and 0.9 ps worse at FF), since sign-off times through the gates. A
chip that times shift with the kit's views must take the functional files'
registers for shift as well.

A chip that times the block flat, from both netlists and their SPEF, must
place the port budgets at the same registers as the block's views do (the
ones named in the effective SDC of the block's sign-off run), not at the mean
of all registers of the flat netlist, which the banks' own registers move.

SRAM models
-----------

The kit gives the three SRAM macros a typical view only (218 ps clock to
output, 50 ps setup and hold). That view serves every corner, with 10% of
derate on the SRAM cells in place of the 5% on the others. SRAM timing and
power at the slow and fast corners are therefore estimates, and so is every
path that starts or ends at an SRAM (the bank's stages 6 and 7 and the log
FIFO reads), with its slack. The same holds for the bank's slow and fast
Liberty views, whose internal paths were timed that way. The power and drop
figures give each SRAM a fixed full-load figure from the plan (3, 1.5 and
4 mW), not a measured one.
