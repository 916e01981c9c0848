top_eco_6: routing again only the nets that the repair changed
===============================================================

The repair after routing removes every signal wire and routes all of them
again on their guides, which takes about 21 minutes at the top and moved
hold by up to 8.6 ps in ``release_12``. This trial routes again only the
nets that the repair changed: new nets, nets whose pins changed, and every
net of a new or moved cell. A Vt swap keeps its nets' wires. Where the
router stops on a pin without an access point (DRT-1231) or ends with
violations, the nets that its report names lose their wires too, and it
runs again, four times at most. The change is not in the flow. It is kept
as a patch of ``flow/common/eco.tcl`` in
``runs/excerpts/top_eco_6_route.patch`` (commit ``3fcce8c`` on the branch
``eco-route-trial``).

Cause of the old failure
------------------------

Keeping the wires had given the top 643,000 violations in the router's first
pass. Extraction at the start of the stage rewrites every wire in the
database, and the router reads the rewritten wires as violations: on the
bank, with no net changed at all, 487,620 at 30% of the first pass, where
the routed database as read gave none. The trial copies each kept net's
wire from the input database before routing.

Runs
----

Each ran the stage by hand at four threads from ``release_12``'s routed
databases, one at a time.

======================  ============  =============  ==============================
run                     wall time     nets routed    router violations by pass
======================  ============  =============  ==============================
bank, full reroute      23:00         all            8,884, 1,386, 842, 29, 7, 7, 0
bank, kept wires        6:29          0 of 26,232    0
top, kept wires         16:51         871 of 33,569  1,299, 71, 41, 0
======================  ============  =============  ==============================

On the bank the repair made two Vt swaps and placed no cell, so this shows
only the copied wires. Its figures matched the full reroute exactly (setup
+15 ps at SS, hold +8 ps at FF, shift hold +14 ps at FF). On the top no
DRT-1231 occurred and no neighbour had to be cleared. The top's functional
hold at FF on the stage's own extraction ended at -2.1 ps at
``u_registers.response_data[0]``, whose capture clock comes through the
``response_clk`` leaf that the slew step split. Those clock nets are routed
again in either method, and the full reroute of the same repair was not run
for comparison, so the cause is open and the change stays out of the flow.
