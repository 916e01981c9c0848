top_hold_2: the top's scan steps as a class of their own
========================================================

This trial built the top of ``6de15d1`` from synthesis to the final database
with release 1.3's bank views: the kit's hold buffers for the functional
passes, BUFx2 alone in the shift-mode passes, and the scan steps repaired to
6 ps before routing and 10 ps after it, the other endpoints first at the
top's margins (10, 15 and 12 ps) with the scan inputs held out.

Hold cells counted by query in each stage's database:

=====================  ====================  ===============================
stage                  ``release_12``        ``top_hold_2``
=====================  ====================  ===============================
tree stage             2,682 BUFx2           1,280 HB4xp67
global route           4,776 BUFx2           1,701 HB4xp67, 6 BUFx2
after routing          5,393                 2,011 HB4xp67, 14 BUFx2
hold cell area         393.1 um2             206.3 um2
=====================  ====================  ===============================

=====================  ====================  ====================
figure (stage lines)   ``release_12``        ``top_hold_2``
=====================  ====================  ====================
setup at SS, global    +6 ps                 +1 ps
route
setup at SS, final     +9 ps                 -5 ps
hold at FF, final      +4 ps                 +9 ps
cells, final           32,877                29,518
cell area, final       5,431.2 um2           5,243.9 um2
=====================  ====================  ====================

The count fell by 62%, under half of release 1.3's. The one setup miss was
the known thin path from ``rst_n`` to the enable of the ``lite_clk`` read
data gate::

   GATE_DELAY u_lite_slave.u_read_data_gate.u_icg: setup -14.6 ps, SLVT gate, since lite_clk's registers span 4.5 ps
   VT_LEFT u_lite_slave.u_read_data_gate.u_icg/ENA -3.2 ps
   rst_n (in) -> hold9413 (BUFx2_SL) -> ... -> u_read_data_gate.u_icg/ENA  slack -5.1 ps

The gate delay asks for ceil((10 + 14.6) / 23) = 2 BUFx4, which with the
registers' 4.5 ps span reaches its 50 ps bound, so it took the SLVT gate
alone (12 ps of setup time). Release 1.3 had found the gate 8.9 ps short and
given it one BUFx4. The repair after routing now gives such a gate its SLVT
twin and as many BUFx4 as the span allows (``2200890``). The stage was run
again from this trial's routed database with that change (below).

With the change, from the same routed database::

   GATE_DELAY u_lite_slave.u_read_data_gate.u_icg: setup -14.6 ps, SLVT gate and 1 buffers, since lite_clk's registers span 4.5 ps
   VT_PASS setup 1 endpoints 4 worst 8.3 ps
   FIGURES stage 5_2_eco ... setup_slack_slow_ns 0.004 ... hold_slack_fast_ns 0.008 cells 29519

Sign-off's slack and clocks on the final database, both passed
(``signoff run signoff/cgn_top.toml --only slack,clocks``, with release
1.3's bank views):

=====================  ===================  ===================
figure                 ``release_12``       ``top_hold_2``
=====================  ===================  ===================
setup at SS            +6.6 ps              +1.7 ps
hold at FF, both       +3.4 ps              +7.6 ps
modes
hold at SS             +26.6 ps             +28.7 ps
clock skew             78.4 ps              82.3 ps
port skew              37.1 ps              38.7 ps
clock pin slew         52.1 ps              52.7 ps
=====================  ===================  ===================

Setup is 4.9 ps worse. The worst path is the other thin path from
``rst_n`` into ``lite_clk``, to ``u_lite_slave.response_code_held[1]``
(finding S), whose cells are all SLVT already. The stage's own extraction
read it 6.6 ps better than sign-off after the full reroute.
