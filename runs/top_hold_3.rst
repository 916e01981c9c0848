top_hold_3: the release top ahead of its build
==============================================

``release_14`` was stopped in the top's detailed routing, with its bank and
its top to global route built at ``6de15d1``. This trial copied that build
and ran the top's remaining stages at ``2200890`` (the gate delay with the
SLVT twin and as many BUFx4 as the span allows), then sign-off's slack and
clocks, about 40 minutes ahead of ``release_15``. The bank and the top's
earlier stages of both commits are byte for byte the same (``release_14``
and ``release_15`` wrote the same databases), and ``release_15`` later wrote
this trial's routed, repaired and final top databases byte for byte too.

Repair after routing::

   ROUTED_BALANCE latest sink 553.7 ps, 0 leaves delayed by 0 buffers
   LITE_LAG routed 33.7 ps after clk's mean at SS, 0 delay buffers removed, 0 added, 33.7 ps
   GATE_DELAY u_log.u_writer.u_data_gate.u_icg: setup 5.5 ps, SLVT gate and 0 buffers, since clk's registers span 89.0 ps
   VT_PASS setup 1 endpoints 3 worst 10.3 ps
   ECO_CHANGES placed 196 setup_swaps 3 clock_swaps 10

With the bank of release 1.4 the ``lite_clk`` lag came out at 33.7 ps, so
the read data gate needed no delay, and the log writer's data gate took its
SLVT twin.

=====================  ===================  ===================
figure                 ``release_12``       ``top_hold_3``
=====================  ===================  ===================
hold cells, tree       2,682 BUFx2          1,108 HB4xp67
stage
hold cells, global     4,776                1,684
route
hold cells, final      5,393                1,865
setup at SS            +6.6 ps              +5.9 ps
hold at FF, both       +3.4 ps              +3.1 ps
modes
hold at SS             +26.6 ps             +20.0 ps
clock skew             78.4 ps              94.3 ps
port skew              37.1 ps              34.3 ps
clock pin slew         52.1 ps              53.3 ps
cells                  32,877               29,327
cell area              5,431.2 um2          5,224.9 um2
=====================  ===================  ===================

Sign-off's slack and clocks passed. Setup is 0.7 ps and hold at FF 0.3 ps
below release 1.3's.
