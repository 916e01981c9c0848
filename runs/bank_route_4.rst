bank_route_4: chains restitched on the tree, and a hold repair after routing
============================================================================

``bank_route_3`` and every bank before it inserted about 8,000 hold buffers
at the tree stage for 3,761 flops. The 3,866 endpoints under the
25 ps margin at the fast corner on the ``bank_route_2`` tree, before repair,
fall into these classes:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints, FF / SS
     - skew, median and worst at FF
   * - scan input, same leaf
     - 659 / 0
     - 0.1, 2.0 ps
   * - scan input, same gate, other leaf
     - 341 / 28
     - 3.6, 25.7 ps
   * - scan input, other gate group
     - 2,092 / 1,241
     - 9.7, 72.9 ps
   * - scan input, gated to ungated
     - 262 / 179
     - 23.3, 67.0 ps
   * - functional D
     - 400 / 25
     - 35.4, 73.1 ps
   * - ports and SRAM pins
     - 112 / 95
     - 28.4, 30.9 ps

An SDFHx1 has about 30 ps of clock-to-QN and 5 ps of SI hold at the fast
corner, so with 10 ps of uncertainty a scan step under one leaf keeps about
16 ps. The 25 ps margin therefore asked for a buffer on nearly every step,
and the placement order of the chains crossed between clock gates on 2,354 of
the failing steps. Common-path pessimism removal was on, but the gated and
ungated trees share only the clock port.

The tree stage now reorders each chain leaf by leaf in order of clock
arrival, with the same flops and ends (``flow/common/restitch.py``), and the
hold margin at the tree was cut to 10 ps. A repair after routing, on extracted
wires and in both modes, was to hold 15 ps (``flow/common/eco.tcl``), routing
every signal net again.

This run rebuilt the bank from synthesis with the log clear fix (commit
2817444) and the fanout limit of 40 (``make BANK=build/bank_v4 bank-finish
bank-views``).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
     - cells
   * - tree, before repair
     - -36 ps
     - -64 ps
     - 20,010
   * - tree, repaired (698 hold buffers)
     - +16 ps
     - +7 ps
     - 20,934
   * - global route
     - +21 ps
     - -4 ps
     - 21,144
   * - routed, extracted
     - +18 ps
     - -17 ps
     - 21,144
   * - after the repair and new routes
     - -47 ps
     - -9 ps
     - 23,224

The tree stage inserted 698 hold buffers, against 8,000 at ``bank_route_2``,
and the bank was 21,144 cells at global route against 28,420 routed before.
The repair after routing was a bad trade. It found 1,163 endpoints under
15 ps, stopped at its buffer limit (RSZ-0060) after 1,283 buffers, and its slew
repair added 796 more. The new routes then cost 65 ps of setup, on the port
register paths that the hold buffers had lengthened and on the initialisation
flag into the SRAMs::

   lookup_index[10] -> hold7490 -> hold6238 -> input4382 -> hold6239 -> wire6237
     -> hold6240 -> pin_lookup_index[10]$_DFF_P_/D        -47.0 ps at SS

The bank's finish stage now reads the routed database, with a tree margin of
20 ps on the restitched chains, and the repair after routing stands alone as
``make bank-eco``. This run was not signed off.
