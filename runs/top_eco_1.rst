top_eco_1: routing only the nets that the repair after routing touched
======================================================================

The repair after routing rerouted every signal net from a new global route,
and in the release run that took setup from -64 to -118 ps and hold at the
fast corner from +2 to -17 ps. The incremental form was tried on the routed
``top_route_4`` database (``build/top_v4/5_route.odb``, bank views of
``bank_route_4``), at 4 threads, with the stage script changed by hand and not
committed:

* the master, place and orientation of every instance recorded, then
  ``global_route -start_incremental`` ahead of the repairs;
* the same slew repair and hold repair in both modes as before;
* the wires of each net on a new, resized or moved instance destroyed, then
  ``global_route -end_incremental`` and ``detailed_route``.

::

   FIGURES stage 5_2_eco_before wns_ns -0.038 hold_slack_slow_ns -0.009 hold_slack_fast_ns -0.013
   [INFO RSZ-0038] Inserted 49 buffers in 46 nets.
   [INFO RSZ-0032] Inserted 374 hold buffers.
   ECO_CHANGES instances 424 nets 830
   [INFO GRT-0009] rerouting 778 nets.
   Error: scan_in[33] 2 pin not visited #guides = 15
   Error: checkConnectivity break, net scan_in[33]
   Segmentation fault

The detailed router reported 5,753 nets with pins outside their guides, most
of them untouched (clock leaves of the log packer among them), and crashed
after 8 minutes. The routing stage of the same database reported none, so the
guides that the router reads in a new session after the incremental global
route do not match the placed pins. The crash is not caught by the stage's
fallback to a full detailed route, which only handles a Tcl error.

Decision: the finish of the top reads the routed database, as the bank's
does, and the repair after routing stays a stage of its own (``make
eco-top``). The hold that it repaired is taken at global route with a margin
of 25 ps in place of 10 ps, in both modes, since hold after routing read up
to 21 ps worse than the global route's estimate.

=============================  ==================  ==========================
                               release run         this run
=============================  ==================  ==========================
setup before the repair        -64 ps              -38 ps (``top_route_4``)
setup after the repair         -118 ps             not reached (crash)
hold at FF after the repair    -17 ps              not reached (crash)
=============================  ==================  ==========================
