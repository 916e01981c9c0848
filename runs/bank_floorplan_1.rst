bank_floorplan_1: supply rails on the die edge
==============================================

The first floorplans were built before the bank RTL synthesised, on a stand-in
netlist with the bank's ports and its nine macros. The core filled the whole
outline, so the bottom row's VSS rail lay on the die edge, half outside it.
pdngen dropped the vias that would have stuck out, and the power grid check
then found the rail segments and the end caps on them cut off.

::

   [WARNING PDN-0195] Removing 1207 via(s) between M1 and M2 at (21.7350 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (43.470um, 0.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_1_Left_1549/VSS at location (0.054um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The core is now inset by eight sites (0.432 um) on the west and east and by
two rows (0.54 um) on the south and north. The macros stand on the core edge,
and place_macro lifts the upper ones by 0.012 um onto the M4 track grid, which
keeps them inside the die.

The same bring-up showed that pdngen counts a strap's offset from the core
edge to the strap's centre line. The first strap set was laid out against the
die edge and came out 0.54 um off its mirror position on every M6 strap. The
script now converts from die to core coordinates, and a scan of the special
wires found all 44 M6 and 44 M5 straps mirrored in position and net.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - VDD connectivity
     - pass
     - pass
   * - VSS connectivity
     - PSM-0069
     - pass
   * - straps without a mirror of the same net (M6, M5)
     - 44, 44
     - 0, 0

Timing was not looked at in these runs.
