Hiunchuli-CGN floorplan
=======================

``cgn_top`` is a spine of 60 um running north to south between four copies of
the hardened bank ``cgn_bank``, two on each side. The packet ports and ``clk``
enter in a pin band along the south edge, the log, register, reset and scan
ports in a band along the north edge. The banks turn their pins toward the
spine next to the die's horizontal centre line, so the four bank links are of
equal length. Every figure below names the run that made it.

Outline
-------

The bank outline is sized from routed area at 53% utilisation with the macros
counted. The sum was made from the synthesised bank at an event queue depth
of 16 (``bank_queue_depth_2``) and checked again at freeze.

.. list-table:: Bank outline
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um\ :sup:`2`)
   * - synthesised cells
     - 2,470
   * - scan flops, 3,264 x 0.073
     - 238
   * - routing growth, at most 24%
     - 650
   * - taps and end caps, 3,700 x 0.029
     - 108
   * - hold buffers, 5 BUFx2 on each of 1,177 macro inputs
     - 429
   * - macros, 8 x 16.72 x 84.0 + 16.72 x 21.6
     - 11,597
   * - total
     - 15,492
   * - outline at 53%, 15,492 / 0.53
     - 29,230

At 1:2 this is about 121 x 242 um. The width is rounded to a multiple of
0.432 um (site, M3 and M5 pitch) and the height to a multiple of 2.16 um (rows
and M4 pitch), so both centre lines fall on the grid. That gives 120.96 x
241.92 um, or 29,263 um\ :sup:`2`. The core is inset by eight sites
(0.432 um) east and west and two rows (0.54 um) north and south, so the outer
rails keep their vias (``bank_floorplan_1``).

The routed bank reads 53.8% with taps and macros (``bank_route_2``), inside
53% +- 3 points. Its routed area of 15,558 um\ :sup:`2` would ask for 29,355
um\ :sup:`2` of core at 53%, against 28,924 um\ :sup:`2` present, so the
outline stays.

The top is set by the banks, the spine and the pin bands, not by its own
cells.

* Width: 2 x 120.96 + 60 = 301.92 um, rounded up to whole sites (0.054 um), is
  301.968 um. The spine is then 60.048 um.
* Height: 2 x 241.92 + 10 (channel) + 2 x 10 (pin bands) = 513.84 um.

.. list-table:: Die area against the locked goal
   :header-rows: 1

   * - level
     - outline (um)
     - die area (um\ :sup:`2`)
     - goal, at most
     - run
   * - ``cgn_bank``
     - 120.96 x 241.92
     - 29,263
     - 29,700
     - ``bank_route_2``
   * - ``cgn_top``
     - 301.97 x 513.84
     - 155,163
     - 157,200
     - ``top_route_3``

Banks
-----

.. list-table:: Bank placement (``top_route_3``)
   :header-rows: 1

   * - instance
     - subscribers
     - place
     - orientation
     - lower-left (um)
     - pin edge
   * - ``u_bank0``
     - ``n mod 4`` = 0
     - north-east
     - R0
     - (181.008, 261.936)
     - west, south end
   * - ``u_bank1``
     - ``n mod 4`` = 1
     - south-east
     - MX
     - (181.008, 10.008)
     - west, north end
   * - ``u_bank2``
     - ``n mod 4`` = 2
     - north-west
     - MY
     - (0, 261.936)
     - east, south end
   * - ``u_bank3``
     - ``n mod 4`` = 3
     - south-west
     - R180
     - (0, 10.008)
     - east, north end

The banks stand on the east and west die edges. place_macro moves each one by
less than an M4 track (hence the offsets of 0.008 and 0.016 um in y), so
that the pins of the mirrored copies land on track.

Pins
----

The bank has 227 pins, 226 signals and ``clk``, all on M4 on its west edge
(in R0). They start 2.16 um from the south edge and take every fourth M4 track
(0.192 um), which puts them between y = 2.172 and 45.564 um. The order follows
the interface: ``rst_n``, configuration and initialisation, the lookup pins
and their results, the hairpin pins, results and credit, the allocation pins,
results and credit, the event pins, the guard request, the counter pins and
last the scan pins. ``clk`` sits in the middle of the band. In the die every
pin group lies within about 51 um of the horizontal centre line (y = 256.92
um).

Bank pins use M4 only. With pins on both M4 and M6, no origin put both layers
on track in a bank mirrored top to bottom, and place_macro refused the MX and
R180 copies (``top_floorplan_1``).

The top's ports sit in 10 um bands on the south and north edges, centred on
the spine at a pitch of 0.072 um, alternately on M5 and M7.

.. list-table:: Top port bands (``top_route_3``)
   :header-rows: 1

   * - edge
     - ports, west to east
     - pins
     - x (um)
   * - south
     - ``in_*``, ``clk``, ``out_*``
     - 379
     - 137.388 to 164.604
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``rst_n``, ``lite_*``, ``log_*``
     - 829
     - 121.164 to 180.780

The log port comes last in the north band, so it lies above the log writer's
strip.

Channels
--------

The two banks of a side stand 10.008 um apart. The channels are kept for
wires. A soft placement blockage over each keeps the global placer out and
still lets the taps in their rows stand. The spine between the banks is 60.048 um wide and holds all the spine's
logic.

Macros and keep-outs
--------------------

Inside the bank (R0 coordinates) the eight mapping macros (16.72 x 84.0 um)
stand in four columns of two at the north end of the core. The columns are
mirrored in pairs (MY, R0, MY, R0), so each pair turns its pin edges into a
shared channel of 26.608 um for the lookup selects and the SRAM drivers. The outer columns stand on the core edges and
the inner two abut back to back. The bitmap macro (16.72 x 21.6 um, R0) sits
at (43.760, 0.576) on the south edge below the second column, toward the bank
pins. The control strip below the mapping macros is 70.7 um high.

.. list-table:: Macro origins in the bank (``bank_route_2``)
   :header-rows: 1

   * - macros
     - orientation
     - x (um)
     - y (um)
   * - ``g_map[0]``, ``g_map[1]``
     - MY
     - 0.432
     - 71.232, 157.392
   * - ``g_map[2]``, ``g_map[3]``
     - R0
     - 43.760
     - 71.232, 157.392
   * - ``g_map[4]``, ``g_map[5]``
     - MY
     - 60.480
     - 71.232, 157.392
   * - ``g_map[6]``, ``g_map[7]``
     - R0
     - 103.808
     - 71.232, 157.392
   * - ``u_bitmap``
     - R0
     - 43.760
     - 0.576

The two log FIFO macros (33.25 x 46.8 um) are too wide to stand side by side
in the spine. They stand one above the other at the north end of its west
side, mirrored (MY) so that their pin edges face east into the 25 um writer
strip. Their origins are (122.758, 457.056) and (122.758, 408.096).

The keep-outs are these:

* Stacked macros (the two mapping macros of a column, and the two FIFO macros)
  stand 2.16 um apart, one M4 pin period of rows, over a hard placement
  blockage. Abutted, a read-data pin on the upper macro's lower edge came
  closer than the M4 spacing to the lower macro's obstruction. That left four
  router markers in the bank (``bank_route_1``) and one at the FIFO seam
  (``top_route_1``), and none since (``bank_route_2``, ``top_route_2``).
* Rows are cut 2 um around every macro and bank by tapcell, so no cell is
  placed next to a macro edge. The floorplans set no instance halo, because
  pdngen stopped its straps at one and left a rail without a via
  (``top_floorplan_1``).

Power grid
----------

The static drop limit is 3% of 0.7 V per rail, shared as 1% (7 mV) in the bank
and 2% (14 mV) in the top. The bank is fed through its M6 straps, which the
top joins strap by strap. The top is fed at its M9 straps from flip-chip
bumps.

.. list-table:: Grid as in the current scripts
   :header-rows: 1

   * - level
     - layer
     - straps
   * - ``cgn_bank``
     - M1, M2
     - rails on the rows, 0.018 um
   * - ``cgn_bank``
     - M5
     - 0.216 um, 2.7 um step, 44 straps
   * - ``cgn_bank``
     - M6
     - 0.576 um, 5.4 um step, 44 straps, the bank's supply pins
   * - ``cgn_top``
     - M1, M2
     - rails on the rows, 0.018 um
   * - ``cgn_top``
     - M5, M6
     - 0.12 and 0.288 um, 5.4 um pitch
   * - ``cgn_top``
     - M7
     - 0.544 um, 10.8 um pitch in the spine, 5.4 um over the banks
   * - ``cgn_top``
     - M8
     - 1.6 um, 10.8 um pitch, and one 1.6 um strap over each bank M6 strap of
       the same net
   * - ``cgn_top``
     - M9
     - 1.6 um, 10.8 um pitch, the top's supply pins

The bank's straps repeat VDD-VSS-VSS-VDD and are centred on the die, so the
pattern maps onto itself in position and net under MX, MY and R180. The top
lays its own M8 strap over each bank strap of each instance, 44 a bank and 176
in all, so the join does not depend on a common period or on where place_macro
put the bank. The macros' M4 supply bars are joined to the M5 straps that
cross them by vias of one cut. A two-cut via lands on an M4 shape as tall as
the bar (0.096 um), an even multiple of the minimum width, and the SRAMs'
empty GDS leaves that landing standing alone in the merged layout (M4.W.3,
5,414 markers in the top's release run). The V6 and V8 arrays use cut pitches of 0.078 and 0.114 um, since
pdngen's own arrays break the spacing rule there.

Drop budget
~~~~~~~~~~~

The drop of the first full pass (``top_route_3``, bumps on a 100 um
array) lay almost all in M9 and M8, between the bumps. On its worst path, at
``u_bank2``, the analysis's per-layer map read 110.0 mV at M9, 110.4 mV at M8
and M7 and 110.5 mV at the bank's M6 pins on VDD. The bank's own worst point
was local, at the bitmap macro's M4 bars (9.5 mV, ``bank_route_2``), with every
other bank cell under 4.3 mV.

The top's 14 mV is split as follows, from a bump to the banks' M6 pins and to
the rails of the top's own cells:

* spreading from the pads through M9 and M8: 8 mV
* from M8 through M7 into the bank pins: 2 mV
* from M7 down to the channel cells' rails: 2 mV
* margin: 2 mV

At 249 mW the die draws 1.61 W/mm\ :sup:`2`, or 2.3 mA per 1,000 um\ :sup:`2`
on each rail. With bumps on a square array of pitch p, VDD and VSS on
alternate sites, each bump feeds 2p\ :sup:`2` of die: 46 mA at 100 um and
7.3 mA at 40 um. Spreading grows with the sheet resistance of a rail's straps
and with the bump current. M8 and M9 carry no signals at the top, so they take
1.6 um straps at 10.8 um, 2.7 ohm/sq per rail on both layers. On that mesh,
spreading read 6.7 mV with a 40 um array and 9.3 mV with 50 um. Over each bank
M7 comes from the bank's own grid, 0.544 um at 5.4 um with a strap of each net
within 1.3 um of both bank edges, so the step from M7 into the pins is 0.4 mV.
In the spine M7 stays at 10.8 um to spare the pin bands' tracks. These figures
come from the project's own analysis (``scripts/ir_drop.py``) on the routed
top of ``top_route_3`` with the grid laid again, at the sign-off's layer
resistances and instance powers.

The bank's drop comes mostly from the bitmap macro, which draws 6 mA through
the M5 straps over its supply bars. Its M5 straps are 0.216 um and its M6
straps 0.576 um, about twice the first pass.

Bump requirement
~~~~~~~~~~~~~~~~

The chip must feed ``cgn_top`` from bumps on a square array of 40 um pitch
(never above 50 um), VDD and VSS on alternate sites, with 16 um pads that land
on every M9 strap of their net under the pad. This is a fine-pitch array. A
coarser array needs a thicker top metal than ASAP7's M9 or a larger share of
the drop budget.

Measured
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - grid and feed
     - worst drop, sign-off
     - run
   * - ``cgn_top``
     - first pass, bumps on a 100 um array
     - 15.8% VDD, 16.4% VSS
     - ``top_route_3``
   * - ``cgn_top``
     - this grid, bumps on a 40 um array, 247 mW
     - 0.94% VDD, 0.88% VSS
     - first clean run (``release_1_0``)
   * - ``cgn_top``
     - the same, without the banks' power (no bank sign-off run)
     - 0.91%, not a valid figure
     - ``top_route_4``
   * - ``cgn_bank``
     - M5 0.12 um, M6 0.288 um
     - 1.36%
     - ``bank_route_2``
   * - ``cgn_bank``
     - M5 0.216 um, M6 0.576 um, M7 landings every 10.8 um
     - 0.84%
     - ``bank_route_3``
   * - ``cgn_bank``
     - the same, M7 landings every 5.4 um
     - 0.72% (5.0 mV at the bitmap macro)
     - ``bank_route_5``, first clean run (``release_1_0``)

Clock
-----

``clk`` enters in the middle of the south band, between the inbound and the
outbound ports. ``lite_clk`` enters in the north band and reaches only the
register port. Each bank's ``clk`` pin is in the middle of its pin group.

The limit is 600 ps of insertion and 100 ps of skew from the top pin to every
flop and SRAM through both levels, at the slow corner with derates. The plan
gives 300 ps to the top trunk and 250 ps to the bank tree, 550 ps in all, or
578 ps with the 5% late derate. The bank's tree came out at 204 to 286 ps in
its view, over both its insertion and its skew share. The total is therefore
held as a window: the banks' flops at their pin arrival plus the view's tree
under the late derate, and every top sink inside that window or as little
outside it as the skew limit allows.

The bank's tree is built by the tree builder with the clock gates clustered
within 50 um, as registers are. Its delay buffers are taken out again, and
BUFx4 cells ahead of the ungated register tree bring the port registers to
the mean of the gated flops (two buffers, ``bank_route_2``).

The SRAMs are kept off the register tree. Hung on its nets, their buffers
had pulled wires of up to 190 um off leaf and root nets, which made those
branches 30 to 40 ps late and spread the SRAMs over 80 ps (``bank_tree_1``).
The SRAM clock pins are grouped by the channel they face (within 30 um across
and 90 um along it), which gives ``g_map[0..3]``, ``g_map[4..7]`` and
``u_bitmap``. Each group has a trunk from the bank's clock port along the
port's row and up its channel, a BUFx16f every 90 um at most, and a BUFx16f
at the group's centre drives a BUFx12 beside each pin. The first trunk buffer
loads the port net, which every register shares, so it is a BUFx12 at most.
BUFx4 delay buffers beside the port bring each group to the flops' mean,
never more than 5 ps past it, and sizing the first trunk buffer down takes up
the rest.

The SRAMs' arrival also sets their inputs' hold, since a fakeram input needs
50 ps of hold at every corner. Once routed, the groups do not sit together.
In ``bank_hold_3`` on sign-off's SPEF, ``g_map[0..3]`` are clocked at 280 to
289 ps at SS and ``u_bitmap`` at 278 ps, while ``g_map[4..7]`` sit at 245 to
248 ps and the flops' mean at 257 ps. The late SRAMs carry nearly all of the
SRAM inputs' hold cells (``hold_census_1``: 183 on ``u_bitmap`` and 111 on
``g_map[0..2]``, against 30 on write data nets that several macros share). Their write data ends 7.5
to 23.1 ps over hold at FF with those cells, and their inputs keep 86 to
372 ps of setup at SS. Clocking the late groups 35 ps earlier, level with
``g_map[4..7]``, would therefore take most of their hold cells away and still
leave 51 ps of setup on the worst input (``g_map[3]`` address). The flat
window would not widen, since ``g_map[7]`` already sets the banks' earliest
SRAM (459.3 ps in ``u_bank0``, 8.3 ps above the floor of 451.0 ps). Release
1.4 keeps the trunks aimed at the flops' mean. Two bank trials since then
tested the trade. Keeping the first trunk buffer at BUFx12 did not move the
late groups (``bank_sram_1``): the estimate holds for them, and it is
``g_map[4..7]`` that routes 33 ps earlier than estimated. The SRAM inputs'
hold cells are put in at the tree stage, on the estimate. Aiming
``g_map[0..3]`` and ``u_bitmap`` 30 ps before the flops' mean at the tree
stage took the SRAM inputs' hold cells from 143 to 69, left at least
78.4 ps of setup on those groups' inputs and passed the bank's sign-off
slack and clocks (``bank_sram_2``). A full build with it (``release_17``)
passed the bank's sign-off with 544 hold cells (69 on SRAM inputs), but its
top came out with a trunk 42 ps faster than ``release_16``'s and a flat
``clk`` skew of 120.5 ps, so the bound of finding AH could not be judged, and
the target went back out of the flow. What it costs in setup is known (at
least 78.4 ps left on the early groups' inputs). What it does to the flat
window must be measured on a top whose trunk holds still.

The tree builder balances the branches behind clock gates only coarsely: a
third of each bank's flops (``u_update``, ``u_lookup_lane``,
``u_hairpin_lane``) came one buffer level deeper and 90 ps after the rest in
the release run. Both levels therefore balance the tree by subtree after it is
built (``flow/common/clock_balance.tcl``). A subtree whose flops' mean lies
more than 25 ps after the flops' mean is fed from the net one buffer up, never
past a clock gate, and one more than 25 ps before it gets a BUFx4 ahead of it.
A move that does not bring its subtree closer, or leaves a load over 100 ps of
estimated slew, is undone.

In the top, ``clk`` has a distribution of the project's own
(``flow/cgn_top/clock_distribution.tcl``). The four bank pins and the two
FIFO macros are taken off ``clk`` first, and every buffer below is placed by
the script from the positions of the pins it serves.

* A trunk runs from the ``clk`` pin up the spine's centre column: a BUFx16f
  2 um inside the core, so that the pin's driver sees almost no wire, one
  more BUFx16f after 130 um, and a BUFx24 tap at the centroid of the four
  bank pins (151, 257 um).
* Each bank pin gets a BUFx16f beside it, just outside the bank, fed from
  the tap. The pins lie symmetric about the tap, so the four branches carry
  the same wire.
* A binary tree of BUFx16f runs from the tap along the same column to the
  middle of eight slices of equal height (nodes at 128, 64 and 32 um from
  their parents). A node that would stand on a FIFO macro goes 3 um past
  its east edge.
* Each slice node drives a BUFx16f root for the slice's ungated registers,
  whose tree the tree builder builds, and the slice's clock gates in groups
  of at most eight within 30 um, each group on a BUFx12. Every gate is moved
  to the middle of its registers first, so that it drives a short wire.
* The two gates with more than 128 registers (``u_log.u_writer`` data, 512,
  and ``u_outbound_pipe`` stage, 249) get a feed of their own from the tap,
  a BUFx16f every 100 um.

The tree builder is given only the slice roots, the gates' output nets and
the last net of ``lite_clk``'s trunk, so it builds nothing above them. It does not balance the
branches against each other, which the next steps do at the slow corner on
estimated wires.

* Each head (a clock gate, or a buffer with only flops below it) gets BUFx4
  delay buffers beside it until its flops' mean reaches the mean that 90% of
  the spine's flops reach by. A subtree more than 25 ps from the flops' mean
  is then moved as in the bank.
* The banks are aligned to the spine. The flat clock report reads a bank's
  flops at its pin arrival plus the view's tree times the late derate of
  1.05, so the spine's mean is held within half a BUFx4 step (13 ps) of the
  middle of that window.
* The FIFO macros' write data pins need 50 ps of hold (55 ps with the
  typical view's doubled derate) against the packer's flops. The packer's
  branches pass a clock gate and speed up about twice as much from the slow
  to the fast corner as a buffer branch, so the macros must sit about 60 ps
  ahead of those flops at the slow corner. Each macro's buffer is fed from
  the nearby tree net that brings it closest to 5 ps inside the early edge
  of the banks' window, or to 70 ps ahead of its late edge where the window
  is narrower than 75 ps and its early edge would leave too little lead.
  The heads of the flops that launch the write
  data get one BUFx4 at a time until the data pins keep 10 ps of hold at the
  fast corner, as long as their flops stay inside the window's late edge.
* A leaf driver of the tree builder that stands more than 30 um from the
  median of its sinks is moved to that median, clear of the macros. The
  legaliser had put the leaves of ``u_lite_slave.read_data_clk`` and
  ``u_registers.response_clk`` 135 to 167 um south of their registers, off
  the FIFO macros, and 16 ``lite_rdata`` registers came 110 ps after the rest
  of ``lite_clk`` at the tree stage.
* Leaf nets whose loads span more than 90 um are split across their longer
  side. Where a buffer drives the leaf, the half away from it goes to a twin
  of that buffer at the half's centre, fed from the driver's input, so that
  no level is added; a buffer ahead of the far half had put two
  ``u_outbound_pipe`` flops 37 ps after the rest of the spine at the tree
  stage of ``trial_30``. Where a clock gate drives the leaf, the far half
  gets a buffer of its own.
* Port registers more than 20 ps ahead of the mean get a buffer on their
  leaf.

``lite_clk`` enters in the north band. Its 107 registers lie in the spine's
column, the read data registers in two groups 220 um apart, one in the strip
north of the FIFO macros and one south of them. It gets a trunk of its own that matches ``clk``'s in cells
and wire, so that the two track across corners: BUFx16f stages from the pin
to a tap 3 um north of ``clk``'s (4 stages over 273 um), one BUFx16f at each
level of the spine's binary tree on the way to the register port's slice,
and one feed stage to the middle of the registers. The tree builder builds
one tree for the two clock gates and one for the ungated registers from the
feed, and BUFx4 buffers ahead of the ungated tree bring its registers to the
gated ones' mean (two buffers, 54 ps in ``top_clock_4``).

The two clocks are timed as synchronous, and the crossings bind at SS. A
``rst_n`` path into a ``lite_clk`` register counts from ``clk``'s reference
register and needs ``lite_clk`` late, and a ``lite_clk`` path into ``clk``
needs it early. With the registers 21 ps after ``clk``'s mean, the routed
database of ``top_eco_5`` had 12.2 ps of setup on the first and 29.5 ps on
the second, so the lag may lie between about 10 and 50 ps at SS. While the
registers span more than 60 ps at the tree stage, the first LVT buffer
between the latest register and its clock gate takes SLVT, since the far
group of the read data registers sits a long wire after the rest. BUFx4
buffers at the pin then bring the lag to 30 ps, and where it is over 40 ps
the trunk's buffers take SLVT one at a time from the pin. Once routed, the
repair after routing reads the lag again on extracted wires. While it is
over 50 ps, a pin buffer comes out, and with none left the trunk's buffers
take SLVT. While it is under 20 ps, a buffer goes in.

No clock net has a non-default rule. The double-width trunk of
``top_route_5`` overflowed global route beside the M7 straps over the banks,
and a first trial of this distribution overflowed in the FIFO strip instead,
where 3,000 hold buffers on the macros' write data pins had gone in
(``top_clock_1``).

The budget below is derived from the trunk's stages and read at the tree
stage of ``top_clock_1`` on the release placement, at the slow corner with
the late derate.

.. list-table:: Top ``clk`` budget by segment, tree stage
   :header-rows: 1

   * - segment
     - wire and driver
     - arrival
   * - pin to the first trunk buffer
     - BUFx4 driving cell, 2 um
     - 31 ps at its output
   * - trunk to the tap
     - two BUFx16f and BUFx24 stages of 127 um
     - 169 ps at the tap
   * - tap to the bank pins
     - about 55 um each, BUFx16f, 15.9 fF pin
     - 248 ps
   * - bank pin to its flops
     - the bank's view, 204 to 286 ps, times 1.05
     - 462 to 549 ps
   * - tap to the slice nodes
     - three BUFx16f levels, 128, 64 and 32 um
     - 357 to 408 ps
   * - slice nodes to the spine's flops
     - slice tree or gate group, gate and gated tree, delay to the target
     - 462 to 550 ps, mean 499 ps
   * - FIFO macros
     - slice tree net and BUFx12
     - 462 and 472 ps

The flat estimate at the tree stage is 550.9 ps of insertion and 88.9 ps of
skew, against 600 ps and 100 ps. The skew is set by the banks' own window
(87 ps), so the spine's sinks must stay inside it. Routing moved the
release's arrivals by up to 25 ps, which leaves little room. With the
bank's SRAMs on trunks of their own (``bank_tree_1``) the banks' flops span
59 ps through both levels against 82 ps, and the spine's own span sets the
skew (92.7 ps in ``release_10``).

After routing, the repair stage first balances the top's clock on extracted
parasitics. The bank branches' long wires from the tap route faster than
their estimate, and in ``release_28`` the banks' earliest SRAMs came 17 ps
ahead of the latest sink less 90 ps. While the banks' earliest sink through
both levels lies more than 90 ps ahead of the latest sink, each bank pin gets
a BUFx4 between it and its branch buffer, and a round is kept only where it
narrows the span of ``clk``'s sinks through both levels. Each leaf whose
earliest flop lies more than 90 ps ahead of the latest sink through both
levels gets BUFx4 delay buffers behind its driver, as long as its latest flop
stays 5 ps inside that sink. A delay buffer takes all the loads of the driver
that it delays, so no net above that driver changes: a net whose pins change
is timed on its placement estimate until it is routed, and bank delays ahead
of the branch buffers had put the tap's net, with the spine's long wires, on
its estimate, which read the spine up to 20 ps early and let the hold repair
pass a ``lite_clk`` crossing at -9.9 ps at FF (``trial_31``). A BUFx4 that
drives a bank pin delays it by about 45 ps. The distribution's
long wires, which the placement estimate takes as M5, came out up to 20 ps
faster on the upper layers, and this step took the routed trial from 109.7
to 94.7 ps of flat skew (``top_clock_2``). It came into the flow after the
build ``release_4``.

The repair stage then takes the driver of any leaf whose flops read
over 56 ps of slew at SS to SLVT, and cuts the leaf until no flop or clock gate
lies more than 50 um from its driver. The tree stage's single cut had left two
``u_registers.response_data`` flops 116 um from theirs. The FIFO macros keep
their drivers, since they are the tree's earliest sinks. Where the driver is a
buffer, the far group gets a twin of it at the group's centre, fed from the
driver's input, so that the near flops no longer carry the long wire: a
buffer at the far group's centre had left that wire on the driver's net and
8 flops of ``release_4`` at 73.9 ps at TT (``top_eco_4``). Where every load
is far from a buffer that drives nothing else, the twin takes them all and
the buffer is removed, which moves the driver to its loads and adds no
level; a buffer at their centre had put a level on two ``lite_rdata``
leaves in ``release_28``. Only a leaf that a clock gate drives gets a
buffer at its far group's centre. A leaf still over the
target with every load within 50 um is held by its wire rather than its
driver, and the half of its loads away from the driver goes to a twin, with
no level added. Where the wire sets the slew, SS and TT differ little: one
pin read 64.0 ps at SS and 60.07 ps at TT, hence the target of 56 ps.

A clock gate sits ahead of its own subtree, so its clock arrives 100 ps and
more before its registers'. Where a gate's enable misses the repair's setup
target, up to two BUFx4 go ahead of its clock pin, as long as its clock's
registers span under 50 ps with the delay. Only ``lite_clk`` qualifies:
``u_lite_slave.u_read_data_gate`` gets one, for the ``rst_n`` path that
crosses the spine into its enable, and ``lite_clk``'s flat skew rose from
16.8 to 45.5 ps on the trial, against 100 ps.

.. list-table:: Clock arrivals, late, slow corner
   :header-rows: 1

   * - figure
     - ``release_3``
     - ``release_4``
     - ``release_5``
     - ``release_6``
     - ``release_12``
   * - bank tree, mean insertion and skew
     - 264.5 ps, 69.7 ps
     - the same bank
     - the same bank
     - the same bank
     - 261.6 ps, 41.0 ps
   * - bank ``clk`` pins in the top
     - 307.3 to 309.3 ps
     - 252 to 261 ps
     - 257 to 264 ps
     - 256 to 263 ps
     - 248 to 258 ps
   * - spine register mean, ``clk``
     - 522.7 ps
     - 478.4 ps
     - 485.9 ps
     - 484.9 ps
     - 471.1 ps
   * - FIFO macro clock pins
     - 498.9, 511.1 ps
     - 468.2, 480.2 ps
     - 473.3, 485.5 ps
     - 472.4, 484.7 ps
     - 452.6, 451.0 ps
   * - spine register mean, ``lite_clk``
     - 559.9 ps
     - 501.5 ps
     - 510.8 ps
     - 509.4 ps
     - 509.5 ps
   * - ``clk`` through both levels, insertion and skew (flat)
     - 611.7 ps, 112.8 ps
     - 563.6 ps, 110.0 ps
     - 569.3 ps, 96.0 ps
     - 567.9 ps, 95.5 ps
     - 545.2 ps, 94.2 ps
   * - ``lite_clk`` through both levels, insertion and skew (flat)
     - 596.8 ps, 5.2 ps
     - 540.8 ps, 16.8 ps
     - 570.2 ps, 45.3 ps
     - 568.7 ps, 45.2 ps
     - 568.0 ps, 35.0 ps

The routed top tree of ``release_16`` is drawn by level in
``figures/cgn_top_clock.png``, and the bank's of ``release_16`` in
``figures/cgn_bank_clock.png`` (``scripts/clock_picture.py``).

Open
~~~~

* In ``release_6`` the skew through both levels is 95.5 ps, from the low log
  FIFO macro at 472.4 ps to the packer's delayed flops at 567.9 ps, 4.5 ps
  inside the limit. The tree stage had the spine inside the banks' window
  (88.9 ps on the flat estimate). Routing moved the leaves on the
  distribution's long wires up to 20 ps earlier and the packer 18 ps later,
  to 109.7 ps, and the balance after routing brought it back.
* The banks' own sinks span 87 ps under the late derate, and the FIFO macros
  need about 60 ps between their clock and the packer's flops, so the skew
  has little room left. A bank tree with its SRAMs on trunks of their own
  (``bank_tree_1``) brings the bank's skew to 41.0 ps at its sign-off and the
  banks' flops to 59 ps through both levels. With it the top misses setup by
  2.4 ps at sign-off and the spine's own sinks still span 92.7 ps
  (``release_10``), so it is not in the flow.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clocks
     - pins
     - supply
   * - ``cgn_bank``
     - M2 to M6
     - M4 to M6
     - M4
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - ``cgn_top``
     - M2 to M7
     - M4 to M7
     - M5 and M7
     - M1, M2 and M5 to M9, pins on M9

M8 and M9 carry only the power grid. Both levels were routed with no router
marker (``bank_route_2``, ``top_route_3``).
