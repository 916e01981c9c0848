bank_hold_1: the kit's hold buffers at release 1.3's margins
============================================================

Release 1.3 repaired hold with BUFx2 only, since the dont-use pattern
``*xp*_ASAP7*`` also bars the kit's hold buffers HB1xp67 to HB4xp67. This
trial frees them for the hold repair alone (``repair_hold`` in the library
settings, ``51b2402``) and keeps the bank's margins of release 1.3 (25 ps at
the tree stage and at global route). It built the bank from synthesis to
global route at ``51b2402`` in an empty build beside ``bank_hold_2``.

The repair picks its cell by delay per area, and chose HB4xp67 every time:

=========  ========  =========  =========
cell       area um2  FF (ps)    SS (ps)
=========  ========  =========  =========
BUFx2      0.073     14.1       24.8
HB1xp67    0.058     12.5       22.1
HB4xp67    0.102     31.6       56.1
=========  ========  =========  =========

(rise delay at the table's second slew and load, LVT)

Result
------

=====================  ===================  ============================
figure                 ``release_12``       ``bank_hold_1``
=====================  ===================  ============================
tree stage cells       25,143               23,707
hold cells, tree       4,884 BUFx2          3,448 HB4xp67
hold cells, global     4,955                3,472
route
cell area, global      3,615.2 um2          3,609.7 um2
route
setup at SS, global    +16 ps               +24 ps
route
hold at FF, global     +10 ps               -9 ps
route
=====================  ===================  ============================

The count fell by 30% for the same cell area, since one HB4xp67 stands in
for two BUFx2 on a step that needs more than 14 ps and is larger than one
BUFx2 on a step that needs less. The margin, not the cell, set the count.

Hold was left 9.4 ps short at FF on the bank's ``scan_in`` paths::

   scan_in[4] (in)  ->  input4401/Y (BUFx2)  ->  u_lookup_lane.stage6_index[3]$_DFF_P_/SI
   slack -7.1 ps at FF; setup slack 87.5 ps at SS

A loaded HB4xp67 costs more than those 88 ps at SS, so the repair placed
nothing there and reported RSZ-0064. A second pass with BUFx2 now takes
what the delay cells leave (``728dc37``).
