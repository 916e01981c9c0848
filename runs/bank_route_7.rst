bank_route_7: SRAM clock buffers bounded, hold margin 25 ps, and the M4.W.3 cause
===================================================================================

This run built the bank from its sources (``make bank-finish bank-views`` at
8 threads, commit ``bca97a8`` plus the working tree of ``2c7a70d`` without its
via swap) and ran the whole bank sign-off on it. It answered the bank's two
misses of the release run.

SRAM clock buffers
------------------

In the release run two SRAM clock buffer inputs read 350 ps against 320 ps.
Both hung on ``clknet_1_0__leaf_clk``, a level-one net whose driver stood at
(31, 60) um and whose last loads were the SRAM buffers at y = 240 um, 50 fF of
wire. The candidate nets were ranked by distance from the buffer to the
nearest pin of the net, and the pins of SRAM buffers already placed counted,
so each SRAM corner pulled the next one onto the same net.

The stage now leaves SRAM buffers out of that distance and out of the
candidates, and takes a net only if every load on it keeps 100 ps of
estimated slew, or else the one with the least slew. A first try without the
candidate filter chained three SRAM buffers behind each other (latencies of
335 to 359 ps) and was stopped at global route.

::

   SRAM g_map\[1\].u_map.u_macro no net under 100 ps, least slew 142.6 ps
   SRAM g_map[3].u_map.u_macro/clk latency 208.0 ps
   SRAM g_map[7].u_map.u_macro/clk latency 342.6 ps

Three SRAMs found no net under the bound, and the SRAM pins now spread from
208 to 343 ps around a target of 253 ps, against 240 to 298 ps in the release
run. Sign-off's electrical check passed.

Hold
----

With a hold margin of 25 ps in place of 20 ps the tree stage inserted 4,410
hold buffers (3,533 in the release run) and hold passed at 5.9 ps.

M4.W.3
------

The top's release run found 5,414 M4.W.3 markers inside the banks, and the
bank's own DRC run none. Sign-off checks a die of more than 36 windows on a
sample of them, and the bank's windows held none of the shapes. A run of
the rule on the whole bank GDS found 10,848 edges, every one inside an SRAM's
outline: the M4 landings of the vias onto the SRAMs' 0.096 um supply bars.
pdngen sizes a via's M4 landing to the whole crossing of strap and bar, so
limiting the via to one cut (``-max_rows 1 -max_columns 1``) or using fixed
VIA45 cuts left the landing 0.096 um tall. The power stage now swaps each of
those vias for the one-cut via of the core's stacks (``via4_5_216_46``), whose
landing is 0.024 um tall. That change came after this build and is in the
next one.

Results
-------

=====================  ================  ==============
                       release run       this run
=====================  ================  ==============
setup (SS)             +27.7 ps          +22.2 ps
hold                   -1.1 ps (FF)      +5.9 ps
SRAM buffer slew       350 ps            under 320 ps
tree hold buffers      3,533             4,410
placed cells (final)   24,348            25,002
drop                   0.72%             0.73%
verdict                FAIL, 26 passed   FAIL, 27 passed
=====================  ================  ==============

The verdict failed only on the two pending rows that no longer had a miss
under them (slack hold and electrical slew); both rows were removed. The DRC
item passed on its sample of windows, with the SRAM via landings still in the
layout.
