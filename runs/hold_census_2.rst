hold_census_2: release_15's hold buffers against release 1.3's
===============================================================

``scripts/hold_census.py`` ran on ``release_15``'s build as it did on
``release_12``'s for ``hold_census_1``. Sign-off's power was reproduced in
the census sessions (55.64 mW for the bank, 247.01 mW for the top).

.. list-table:: Hold buffers by class, ``release_12`` against ``release_15``
   :header-rows: 1

   * - level
     - class
     - ``release_12``
     - ``release_15``
     - area (um2), ``release_15``
   * - bank
     - scan step
     - 3,922
     - 205
     - 20.7
   * - bank
     - SRAM input
     - 324
     - 143
     - 14.6
   * - bank
     - register to register
     - 276
     - 105
     - 10.7
   * - bank
     - port path
     - 433
     - 174
     - 15.2
   * - bank
     - all (tree, global route, after routing)
     - 4,955 (4,884, 71, 0)
     - 627 (559, 53, 15)
     - 61.3 (361.4 before)
   * - spine
     - scan step
     - 2,467
     - 453
     - 46.2
   * - spine
     - SRAM input
     - 424
     - 377
     - 38.5
   * - spine
     - register to register
     - 585
     - 320
     - 32.7
   * - spine
     - port path
     - 1,917
     - 715
     - 73.0
   * - spine
     - all (tree, global route, after routing)
     - 5,393 (2,682, 2,094, 617)
     - 1,865 (1,108, 576, 181)
     - 190.3 (393.2 before)

The bank's hold cells are 3.0% of its 21,059 cells (19.5% before) and the
spine's 6.4% of 29,327 (16.4%). On the chip, 4 x 627 + 1,865 = 4,373 hold
cells remain of 25,213 (83% fewer), in 435.3 um2 of 1,838.6 um2. In the
bank 533 are HB4xp67 and 94 BUFx2 from the second pass. In the spine all
1,865 are HB4xp67.

The SRAM inputs' cells still sit on the SRAMs that the bank's tree clocks
late (``u_bitmap`` 75, ``g_map[0..2]`` 68) and on the log FIFO's two
macros (215 and 162), which is the trade that the floorplan note describes.
Their share of sign-off's power was small before (0.197 mW in a bank,
0.521 mW in the spine) and is 0.031 and 0.129 mW now.
