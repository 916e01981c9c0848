bank_route_8: SRAM bar vias and the balanced tree, SIGNOFF PASS
================================================================

This build ran the bank from the tree stage (placement of the same commit as
``bank_route_7`` with the via swap, copied from that build) to GDS and views
at 8 threads, commit ``0c4463a``, and the whole bank sign-off twice: once
plain, and once with ``--record``.

::

   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The plain run failed only ``record``, on cell area (3,631.3 um2 against the
release run's 3,538.6 um2, with 70.8 um2 allowed); the run with ``--record``
wrote the new figures to ``runs/signoff.csv``.

SRAM bar vias
-------------

The power stage swaps the 5,424 vias that pdngen lands on the SRAM supply bars
for the one-cut via of the core's stacks, and the grid check found every
shape connected. A run of the M4.W.3 rule on the whole GDS found no marker
(10,848 edges in the release bank). The drop stayed at 0.73%.

Tree balance
------------

The balance moved two subtrees on the fresh tree, ahead of the SRAM buffers
and the hold repair:

::

   balance clkbuf_leaf_1_clk 687 flops +31.3 to -4.5 ps
   balance u_hairpin_lane.u_stage8_gate.u_icg 32 flops -26.8 to +6.4 ps
   clock balance: 1 lifted, 1 delayed

The first is the leaf that feeds the clock gates of ``u_update``,
``u_lookup_lane`` and ``u_hairpin_lane``, now fed from the level-one net
above it. Sign-off reads 69.7 ps of skew in the bank (119 ps in the release
run) at a mean insertion of 264.5 ps. The SRAM clock pins came at 251 to
330 ps, and 5,064 hold buffers went in at the 25 ps margin (4,410 in
``bank_route_7``), most of them on scan steps under one leaf.

=====================  =================  ==================
                       release run        this build
=====================  =================  ==================
setup (SS)             +27.7 ps           +15.5 ps
hold (FF)              -1.1 ps            +6.8 ps
clock skew             119 ps             69.7 ps
clock insertion        273 ps             264.5 ps
tree hold buffers      3,533              5,064
placed cells (final)   24,348             25,606
drop                   0.72%              0.73%
power                  55.7 mW            55.8 mW
verdict                FAIL, 26 passed    PASS, 28 passed
=====================  =================  ==================
