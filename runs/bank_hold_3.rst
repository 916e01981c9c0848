bank_hold_3: the bank to sign-off with delay cells at 12 ps
===========================================================

This trial built the bank of ``728dc37`` from synthesis to its views in an
empty build, with the hold margin at 12 ps before routing
(``BANK_HOLD_MARGIN=12``) and the second pass with BUFx2, and then ran
sign-off's slack and clocks on it. The repair after routing kept its 8 ps on
extracted wires. The flow was then set to these margins in ``6a2f805``.

Stage lines::

   FIGURES stage 4_cts ... hold_slack_fast_ns 0.008 cells 20826 ... cell_area_um2 3257.9
   FIGURES stage 5_1_grt ... hold_slack_fast_ns 0.006 cells 21044 ... cell_area_um2 3312.8
   ECO_CHANGES placed 15 setup_swaps 0 clock_swaps 0
   ROUTER_VIOLATIONS 0
   FIGURES stage 5_2_eco ... hold_slack_fast_ns 0.007 cells 21059 ... cell_area_um2 3314.3

Hold cells counted by query in each stage's database:

=====================  ====================  ==========================
stage                  ``release_12``        ``bank_hold_3``
=====================  ====================  ==========================
tree stage             4,884 BUFx2           476 HB4xp67, 91 BUFx2
global route           4,955                 520 HB4xp67, 92 BUFx2
after routing          4,955                 533 HB4xp67, 94 BUFx2
hold cell area         361.4 um2             61.3 um2
=====================  ====================  ==========================

Sign-off's slack and clocks (``signoff run signoff/cgn_bank.toml --only
slack,clocks``), both passed:

=====================  ===================  ===================
figure                 ``release_12``       ``bank_hold_3``
=====================  ===================  ===================
setup at SS            +15.2 ps             +15.4 ps
hold at FF             +6.2 ps              +7.5 ps
hold at SS             +23.1 ps             +29.8 ps
shift hold at FF       +6.2 ps              +7.5 ps
clock skew             41.0 ps              41.7 ps
mean insertion (SS)    261.6 ps             257.4 ps
port skew              23.3 ps              19.9 ps
clock pin slew         43.3 ps              35.6 ps
cells                  25,391               21,059
cell area              3,615.2 um2          3,314.3 um2
=====================  ===================  ===================

The hold cells fell from 4,955 to 627 (87%), and the bank's cells by 4,332.
Hold at FF is 1.3 ps better than in release 1.3. The other sign-off checks
(power, routing, DRC, LVS and the rest) were not run on this trial. They
run in the release build.
