top_eco_7: routing only the changed nets on release 1.4's repair
================================================================

``top_eco_6``'s change to the repair after routing (route again only the
nets that the repair changed, the kept wires copied from the routed
database) was applied to release 1.4's ``flow/common/eco.tcl`` (commit ``520cfca``
on the branch ``eco-route-2``) and run from ``release_16``'s
routed top (``5_route``) at the pinned eight threads, then the finish and
sign-off's slack and clocks (``signoff run signoff/cgn_top.toml --only
slack,clocks``). The repair itself is the same as in ``release_16``, whose
stage routed every signal net again, so this is a like-for-like comparison.

=====================================  ======================  ======================
figure                                 ``release_16`` (all     ``top_eco_7`` (changed
                                       nets)                   nets)
=====================================  ======================  ======================
nets routed again                      all                     380 of 30,199
longest detailed route pass            16:54                   5:34
router violations at the end           0                       0
stage: setup SS, hold FF               +6 ps, +7 ps            +11 ps, +6 ps
sign-off: setup SS                     +7.8 ps                 +9.7 ps
sign-off: hold FF, hold SS             +7.1 ps, +23.0 ps       +5.5 ps, +19.5 ps
sign-off: clock skew, port skew        65.3 ps, 35.0 ps        65.8 ps, 33.9 ps
sign-off: clock pin slew               51.5 ps                 50.5 ps
=====================================  ======================  ======================

The changed-nets route is clean and passes sign-off's slack and clocks. Its
slack does not match the full reroute's to the picosecond: setup is 1.9 ps
better and hold at FF 1.6 ps worse, since the full reroute also moves
every unchanged net. The rest of sign-off (DRC, LVS and the others) and
flat timing were not run on it, and the change is not in the flow on
``main``.
