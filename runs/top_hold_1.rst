top_hold_1: the kit's hold buffers at the top
=============================================

This trial built the top of ``728dc37`` (the kit's hold buffers for hold
repair, with a second pass of BUFx2) from synthesis to global route, with
release 1.3's bank views and the top's margins unchanged (10 ps at the tree
stage, 15 ps at global route in both modes). It was stopped at global route.

=====================  ====================  ====================
figure                 ``release_12``        ``top_hold_1``
=====================  ====================  ====================
hold cells, tree       2,682 BUFx2           1,397 HB4xp67
stage
hold cells, global     4,776 BUFx2           3,423 HB4xp67
route
hold cell area         348.2 um2             349.4 um2
setup at SS, global    +6 ps                 -76 ps
route
=====================  ====================  ====================

Two things came out of it.

* The top's hold cells fell by only 28%. At global route the scan steps
  take most of them, one cell each, so the cell's size does not matter
  there and the margin does.
* Setup at SS fell to -76 ps (TNS -1.2 ns). The worst path ran from
  ``rst_n`` through ``hold11130`` (HB4xp67, 87.5 ps at SS) to the enable of
  ``u_lite_slave.u_read_data_gate.u_icg`` at -91.4 ps, and another from
  ``log_bresp[0]`` through ``hold11134``. These are the last seven hold
  cells of the stage, those of the shift-mode pass, which reads the shift
  constraints and sees a 10 ns clock, so it judged the setup cost against
  shift's slack. A BUFx2 there cost release 1.3 about 25 ps, which its
  functional setup could pay.

The fix (``6a2f805``) gives the shift-mode passes BUFx2 alone and repairs
the top's scan steps to 6 ps before routing and 10 ps after it, with the
other endpoints first at the stage's margin (``top_hold_2``).
