bank_eco_1: routing only the changed nets on the bank
=====================================================

The merge of the branches ``sram-trim`` and ``eco-route-2`` (commit
``34fdba6``) puts both the bank's SRAM trunk targets of ``bank_sram_2`` and
the changed-nets route of ``top_eco_7`` into the flow. ``top_eco_7`` ran the
changed-nets route only at the top, and ``top_eco_6`` ran it on a bank whose
repair placed no cell. This trial ran the merged flow's repair after routing
(``5_2_eco``) and the finish at the pinned eight threads from
``bank_sram_2``'s routed bank, then sign-off's slack, clocks, power, DRC and
LVS (``signoff run signoff/cgn_bank.toml --only slack,clocks,power,drc,lvs``).
It ran beside ``release_17``'s own build, so its wall times are not clean.

``release_17`` built the bank of ``34fdba6`` from synthesis in a clean
checkout, and its databases matched ``bank_sram_2``'s byte for byte from
synthesis to the routed one (``1_synth.v`` to ``5_route.odb``), and this
trial's from the repair on (``5_2_eco.odb`` and ``6_final.odb``; the GDS and
SPEF differ only in their date stamps). So this trial's figures are the
release build's bank.

The repair's own lines::

   ECO_CHANGES placed 7 setup_swaps 0 clock_swaps 0
   ECO_ROUTE 14 of 21826 nets: _00279_ _00753_ _00986_ _01572_ _02596_ {lookup_index[10]} net5276 ...
   ROUTER_VIOLATIONS 0

The router finished its first pass with no violation, so no neighbour's
wires were cleared.

=====================================  ======================  ======================
figure                                 ``bank_sram_2`` (all    ``bank_eco_1`` (changed
                                       nets)                   nets)
=====================================  ======================  ======================
nets routed again                      all                     14 of 21,826
detailed route (wall)                  14:56                   3:58
router violations at the end           0                       0
stage: setup SS, hold FF               +22 ps, +9 ps           +19 ps, +8 ps
sign-off: setup SS, FF                 +22.1 ps, +119.6 ps     +19.1 ps, +119.1 ps
sign-off: hold FF, SS                  +8.5 ps, +28.5 ps       +8.1 ps, +26.6 ps
sign-off: clock skew, port skew        42.6 ps, 20.8 ps        43.1 ps, 19.9 ps
sign-off: clock pin slew               40.5 ps                 41.0 ps
sign-off: power                        55.652 mW               55.652 mW
sign-off: DRC, LVS                     not run                 pass, pass
=====================================  ======================  ======================

The stage's figures before the repair read setup +19 ps at SS on the routed
database. The changed-nets route keeps those wires, so it ends where the
repair aimed. The full reroute moved every net and happened to end 3 ps
better. The slack does not match the full reroute's to the picosecond, at
either level (``top_eco_7``), but it matches the routed database that the
repair timed. Flat timing and the top ran in ``release_17``.
