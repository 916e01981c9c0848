top_hold_4: the far group's twin at the group
==============================================

``top_hold_3`` (and with it ``release_15``, which wrote the same top) passed
sign-off at both levels, but the flat clock report failed::

   FAIL clk skew: 102.7 ps (473.5 to 576.2), limit 100 ps
     latest     576.2 ps  SDFHx1_ASAP7_75t_L       u_registers.share_shift[0]$_SDFF_PN0_/CLK
     latest     558.4 ps  SDFHx1_ASAP7_75t_L       u_registers.share_shift[2]$_SDFF_PN0_/CLK
     latest     550.2 ps  SDFHx1_ASAP7_75t_L       u_log.u_packer.g_entry[0].g_slot[1].value[37]$_DFF_P_/CLK

The repair after routing had read it too (``CLOCKS stage 5_2_eco ...
clk_skew_ps 102.7``, 80.2 ps before the stage). Its clock pin slew step cut
the leaves of ``u_registers.share_clk``::

   CLOCK_SLEW twin clknet_1_0_0_u_registers.share_clk: 1 of 10 loads,  109 um from the driver
   CLOCK_SLEW split clkbuf_eco_twin5_net: 1 of 1 loads,  109 um from the driver

The twin stood beside the leaf driver, so its one load still hung on a
109 um wire, and the cut that followed put a BUFx4 beside that flop: one
level more than every other sink, 26 ps after the rest. Release 1.3 made
the same kind of cut on ``response_clk`` and stayed inside the limit by
5.8 ps.

Fix
---

The twin now stands at the far group's centre, fed from the driver's own
input net, so the long wire moves up a level to a stronger net and the group
needs no buffer of its own (``6a9c805``). The stage ran again from
``top_hold_3``'s routed database, followed by sign-off's slack and clocks
and the flat clock report with ``release_15``'s bank from its sign-off::

   CLOCK_SLEW twin clknet_1_0_0_u_registers.share_clk: 1 of 10 loads,  109 um from the driver
   CLOCK_SLEW twin clknet_1_1_0_u_registers.share_clk: 1 of 6 loads,  82 um from the driver
   CLOCKS stage 5_2_eco ... clk_insertion_ps 549.1 clk_skew_ps 74.9 ...
   PASS clk insertion: 549.1 ps, limit 600 ps
   PASS clk skew: 74.9 ps (474.2 to 549.1), limit 100 ps

=====================  ===================  ===================  ===================
figure                 ``release_12``       ``top_hold_3``       ``top_hold_4``
=====================  ===================  ===================  ===================
flat clk skew          94.2 ps              102.7 ps             74.9 ps
flat clk insertion     545.2 ps             576.2 ps             549.1 ps
setup at SS            +6.6 ps              +5.9 ps              +7.8 ps
hold at FF, both       +3.4 ps              +3.1 ps              +7.1 ps
modes
hold at SS             +26.6 ps             +20.0 ps             +23.0 ps
clock skew (top)       78.4 ps              94.3 ps              65.3 ps
port skew              37.1 ps              34.3 ps              35.0 ps
clock pin slew         52.1 ps              53.3 ps              51.5 ps
hold cells             5,393                1,865                1,862
cell area              5,431.2 um2          5,224.9 um2          5,224.1 um2
=====================  ===================  ===================  ===================

Not run on this trial: the rest of sign-off (power, DRC, LVS, IR and the
other checks), flat timing, the scan flush and the four-state check. They
run in the next release build.
