bank_sram_1: the SRAM trunks without the first buffer sized down
=================================================================

The floorplan note had the late SRAM groups (``g_map[0..3]`` and
``u_bitmap``) 30 to 40 ps after ``g_map[4..7]`` once routed, and finding P
put that down to the first trunk buffer, which the tree stage sizes down to
BUFx4 to trim a group to the flops' mean and which then drives up to 90 um
of trunk. This trial tested that cause. Commit ``1ce0a45`` (branch
``sram-trim``) keeps each trunk's first buffer at BUFx12 and trims a group
with the size of the last BUFx4 delay buffer beside the port (BUFx2 to
BUFx12), or by taking it out, whichever the estimate puts nearer the
target. The bank was built from ``release_15``'s database to its final one
at the pinned eight threads, with ``release_16`` running beside it, and
sign-off's slack, clocks and power ran on it
(``signoff run signoff/cgn_bank.toml --only slack,clocks,power``). The hold
census ran on it as on ``release_15`` (``hold_census_2``), and the SRAM
clock pins' arrivals and their inputs' worst slack were read in OpenSTA
sessions on sign-off's netlist and SPEF, one corner a session.

Tree stage lines::

   SRAM group clkbuf_sram_g_map_0_u_map_u_macro: -18.9 ps from the target
   SRAM group clkbuf_sram_g_map_0_u_map_u_macro: 4 SRAMs, 1 delay buffers, last BUFx10_ASAP7_75t_L, BUFx12_ASAP7_75t_L first, 1.1 ps off
   SRAM group clkbuf_sram_g_map_4_u_map_u_macro: +5.4 ps from the target
   SRAM group clkbuf_sram_g_map_4_u_map_u_macro: 4 SRAMs, 0 delay buffers, last none, BUFx12_ASAP7_75t_L first, 5.4 ps off
   SRAM group clkbuf_sram_u_bitmap_u_macro: -165.6 ps from the target
   SRAM group clkbuf_sram_u_bitmap_u_macro: 1 SRAMs, 7 delay buffers, last BUFx6f_ASAP7_75t_L, BUFx12_ASAP7_75t_L first, 0.3 ps off

``release_15`` had sized the first buffer of ``g_map[0..3]`` and of
``u_bitmap`` to BUFx4, and that of ``g_map[4..7]`` to BUFx10.

SRAM clock arrivals, ps, on sign-off's SPEF (the tree stage's estimate in
brackets, SS):

=====================  ====================  ====================  ==============  ==============
sinks                  SS, ``release_15``    SS, ``bank_sram_1``   FF, r15         FF, trial
=====================  ====================  ====================  ==============  ==============
flops' mean            277.2                 279.6 (276.7)         161.8           164.4
``g_map[0..3]``        280.1 to 289.3        278.2 to 285.7        173.6 to 182.2  174.5 to 181.7
                                             (276.7 to 279.1)
``g_map[4..7]``        245.2 to 247.7        247.2 to 249.7        154.8 to 157.0  156.8 to 159.1
                                             (281.0 to 283.3)
``u_bitmap``           278.3                 281.2 (277.1)         154.4           159.9
=====================  ====================  ====================  ==============  ==============

The late groups stayed where they were, so the sized-down buffer was not
their cause. The estimate holds for the flops (+2.9 ps), ``g_map[0..3]``
(+1.5 to +6.6 ps) and ``u_bitmap`` (+4.1 ps); it is ``g_map[4..7]`` that
routes 33 to 34 ps earlier than its estimate, with a BUFx12 or a BUFx10
first alike. The cause of that error on the one trunk was not traced in
this trial.

Worst slack at each SRAM's inputs (sign-off's SPEF; setup at SS, hold at
FF), ``release_15`` against the trial:

==================  ==============  ==============
SRAM                setup, ps       hold, ps
==================  ==============  ==============
``g_map[0]``        141.5, 131.4    7.5, 12.3
``g_map[1]``        116.5, 92.4     21.0, 16.1
``g_map[2]``        138.2, 131.6    9.7, 12.0
``g_map[3]``        86.4, 68.5      23.1, 18.2
``g_map[4]``        90.8, 83.7      41.5, 44.6
``g_map[5]``        33.1, 27.5      40.5, 36.3
``g_map[6]``        86.6, 79.5      49.2, 51.8
``g_map[7]``        15.4, 16.5      43.6, 40.6
``u_bitmap``        216.8, 168.0    10.2, 11.6
==================  ==============  ==============

Hold cells by class (``scripts/hold_census.py``), ``release_15`` against the
trial:

=====================  ====================  ====================
class                  ``release_15``        ``bank_sram_1``
=====================  ====================  ====================
scan step              205                   199
SRAM input             143 (122 at the       157 (157 at the
                       tree stage)           tree stage)
register to register   105                   118
port path              174                   174
all                    627, 61.3 um2         648, 63.4 um2
=====================  ====================  ====================

The SRAM inputs' hold cells sit on ``g_map[0]``'s write data (44) and
``u_bitmap``'s write data, address and mask (89), as in ``release_15`` (52
and 75). The tree stage puts them in on the estimate, where every group sits
within 7 ps of the flops' mean, so the routed spread does not decide them.
The paths that drive those pins were not read in this trial.

Sign-off's slack, clocks and power passed:

=====================  ===================  ===================
figure                 ``release_15``       ``bank_sram_1``
=====================  ===================  ===================
setup at SS            +15.4 ps             +16.5 ps
hold at FF             +7.5 ps              +8.3 ps
clock skew             41.7 ps              36.3 ps
mean insertion (SS)    257.4 ps             259.3 ps
port skew              19.9 ps              19.4 ps
clock pin slew         35.6 ps              37.0 ps
power                  55.64 mW             55.66 mW
cells, cell area       21,059, 3,314.3 um2  21,091, 3,318.8 um2
=====================  ===================  ===================

Decision: finding P's cause is withdrawn. The BUFx12 first buffer does not
move the late groups and costs 32 cells and 0.02 mW, so it does not go to
``main`` on its own. What would cut the SRAM inputs' hold cells is an
earlier target at the tree stage for the groups whose inputs have setup to
spare (``g_map[0..3]`` from 68.5 ps, ``u_bitmap`` 168.0 ps), not for
``g_map[4..7]`` (16.5 ps); ``bank_sram_2`` tries that. The other sign-off
checks were not run on this trial.
