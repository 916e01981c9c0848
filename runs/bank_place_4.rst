bank_place_4: outline resized to the smaller bank
=================================================

The bank RTL shrank while the flow was being built: from 2,717 um2 and 21,286
cells at synthesis (c7638388c433) to 2,470 um2 and 17,761 cells
(e2d555d53153), with about as many flops. On the 124.416 x 248.4 um outline
the placed bank then stood at 47.4% utilisation, and the floorplan check
failed it.

::

   FAIL utilisation: 47.37% of the core, outside 48 to 58%
   floorplan: 5 passed, 1 failed

The outline was derived again from the new synthesised area, with the same
allowances for scan flops, routing growth, taps and hold buffers, as the
comment in the floorplan script shows. That gives 29,230 um2 at 53%, and the
outline is now 120.96 x 241.92 um. The channels narrowed from 28.3 to 26.6 um
and the control strip from 79.3 to 72.9 um. The pins and the strap pattern
are unchanged, and the straps were found mirrored in position and net again.
From its placed area, the earlier RTL would stand at about 51% on the new
outline (an estimate, not run).

.. list-table::
   :header-rows: 1

   * - figure (RTL e2d555d53153)
     - 124.416 x 248.4 um
     - 120.96 x 241.92 um
   * - utilisation, with taps and macros
     - 47.4%
     - 50.0%
   * - setup slack, slow
     - +105 ps
     - +110 ps
   * - setup slack, fast
     - +167 ps
     - +161 ps
   * - hold slack, fast and slow
     - -12 ps, -10 ps
     - -12 ps, -10 ps
   * - cells, placed
     - 17,602
     - 17,590
   * - cell area, placed
     - 2,765.8 um2
     - 2,762.6 um2
   * - global route outside the flow, overflow and usage
     - 0, 15.6%
     - 0, 16.8%
   * - floorplan check
     - 5 of 6
     - 6 of 6

The worst setup path is now a port: ``lookup_valid`` to its pin register,
+110 ps, with 750 ps of the cycle taken outside. Inside the bank,
``init_active`` to the chip enable of ``g_map[5].u_map.u_macro`` (12 cells)
has +116 ps and the event outputs +117 ps. The early sign-off run passed
lock, placement, sdc, constrained and exceptions on the new database.

The top's floorplan reads the bank's size from its abstract. Not run: clock
tree, routing, IR drop.
