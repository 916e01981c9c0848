bank_sram_2: the SRAM groups with setup to spare aimed earlier
==============================================================

After ``bank_sram_1``, commit ``655b094`` (branch ``sram-trim``, on top of
``1ce0a45``) aims ``g_map[0..3]`` and ``u_bitmap`` 30 ps before the flops'
mean at the tree stage, and ``g_map[4..7]`` at the mean. At sign-off in
``bank_sram_1`` the first two groups' inputs kept 68.5 to 131.6 ps and
168.0 ps of setup at SS, and ``g_map[4..7]``'s only 16.5 to 83.7 ps. A
first attempt at ``115df21`` matched the group pattern against the
database's escaped instance names, so only ``u_bitmap`` took the lead; it
was stopped at routing and is not counted. The bank was built from
``bank_sram_1``'s database to its final one at the pinned eight threads,
and sign-off's slack, clocks and power ran on it, then the hold census and
the SRAM arrival sessions as in ``bank_sram_1``.

Tree stage lines::

   SRAM group clkbuf_sram_g_map_0_u_map_u_macro: target 246.7 ps (30 ps lead)
   SRAM group clkbuf_sram_g_map_0_u_map_u_macro: 4 SRAMs, 0 delay buffers, last none, BUFx12_ASAP7_75t_L first, 11.1 ps off
   SRAM group clkbuf_sram_g_map_4_u_map_u_macro: target 276.7 ps (0 ps lead)
   SRAM group clkbuf_sram_g_map_4_u_map_u_macro: 4 SRAMs, 0 delay buffers, last none, BUFx12_ASAP7_75t_L first, 5.4 ps off
   SRAM group clkbuf_sram_u_bitmap_u_macro: target 246.7 ps (30 ps lead)
   SRAM group clkbuf_sram_u_bitmap_u_macro: 1 SRAMs, 6 delay buffers, last BUFx6f_ASAP7_75t_L, BUFx12_ASAP7_75t_L first, 4.8 ps off

``g_map[0..3]`` with no delay buffer is 11 ps short of its lead, since its
trunk cannot be made faster than a BUFx12.

SRAM clock arrivals on sign-off's SPEF, ps (``release_15`` = release 1.4's
bank):

=====================  ==============  ==============  ==============  ==============
sinks                  SS, r15         SS, trial       FF, r15         FF, trial
=====================  ==============  ==============  ==============  ==============
flops' mean            277.2           273.1           161.8           160.1
``g_map[0..3]``        280.1 to 289.3  262.0 to 270.0  173.6 to 182.2  167.8 to 175.3
``g_map[4..7]``        245.2 to 247.7  243.7 to 247.7  154.8 to 157.0  155.0 to 158.7
``u_bitmap``           278.3           250.1           154.4           142.2
=====================  ==============  ==============  ==============  ==============

Worst setup at SS at the SRAMs' inputs fell to 78.4 ps on ``g_map[3]`` and
85.9 ps on ``g_map[1]`` for the early groups; the least on any SRAM is
29.6 ps on ``g_map[7]``, which is 14 ps more than in ``release_15``. Worst
hold at FF at the inputs is 8.7 ps (``u_bitmap``) against 7.5 ps.

Hold cells (``scripts/hold_census.py``):

=====================  ==============  ==============
class                  ``release_15``  ``bank_sram_2``
=====================  ==============  ==============
scan step              205             203
SRAM input             143             69
register to register   105             98
port path              174             174
all                    627, 61.3 um2   544, 52.8 um2
=====================  ==============  ==============

Sign-off's slack, clocks and power passed:

=====================  ===================  ===================
figure                 ``release_15``       ``bank_sram_2``
=====================  ===================  ===================
setup at SS            +15.4 ps             +22.1 ps
hold at FF             +7.5 ps              +8.5 ps
clock skew             41.7 ps              42.6 ps
mean insertion (SS)    257.4 ps             253.1 ps
port skew              19.9 ps              20.8 ps
clock pin slew         35.6 ps              40.5 ps
power                  55.64 mW             55.65 mW
cells, cell area       21,059, 3,314.3 um2  20,985, 3,308.2 um2
=====================  ===================  ===================

Decision: the lead takes 74 hold cells off the SRAM inputs (83 off the
bank, 13%), and every figure that was run stays inside its limit, though
clock pin slew rose by 4.9 ps, clock skew by 0.9 ps and port skew by
0.9 ps. Power did not fall
(+0.01 mW), since the cells removed are small against the bank's macros.
The banks' earliest SRAM at SS moved from 245.2 to 243.7 ps, so the flat
window would widen by about 1.5 ps at SS; at FF ``u_bitmap`` becomes the
bank's earliest SRAM, 12 ps earlier than before, which flat timing has not
been run on. The rest of sign-off, the top
built on this bank's views and flat timing were not run, so the change is
not in the flow on ``main`` and goes to the next release's ``make
signoff``.
