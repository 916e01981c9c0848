eco_vt_1: the Vt pass's false worst slack
==========================================

The repair after routing swaps LVT data cells to their SLVT twins on paths
short of the setup target, and prints the worst setup slack after each pass.
In ``release_12`` the top printed

::

   VT_SWAP setup rebuffer7323 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL (9.6 -> 15.5 ps)
   VT_PASS setup 1 endpoints 2 worst -1803.4 ps

while its swaps read -6.5 to +15.5 ps and sign-off passed at +6.6 ps. The
bank printed a plausible 15.2 ps. The stage was run again by hand from
``release_12``'s routed top at four threads, cut after the Vt pass, and
printed the same line.

Cause
-----

The timer named ``u_lite_slave.read_address_ready$_DFF_P_/D`` as the worst
endpoint at -1,803.4 ps, while its own slack and ``report_checks`` to it
read +88.6 ps (arrival 2,331.1 ps, required 2,419.7 ps). The swap of
``hold12473`` changes arrivals along ``rst_n``, and the endpoint's new
arrival is found while the pass reads the slack of a later cell's pin. An
endpoint whose arrival changes has its required time cleared and queued. A
pin's slack brings required times up to date only down to that pin's level
(660 here, the endpoint is at 450), so the endpoint kept a required time of
zero, and ``worst_slack`` read it as it stood: 0 - 1,803.4 ps. The swap
decisions themselves read pins whose endpoints had been brought up to date.
This is not the stale slack after a change of mode that ``read_mode``
already deals with.

Fix and result
--------------

The pass calls ``sta::find_requireds`` before it reads the worst slack
(``bcdba9a``). On ``release_12``'s routed databases, with the stage cut after
the pass:

=====  ===================================  ==============================  =========
level  before                               after                           swaps
=====  ===================================  ==============================  =========
top    ``worst -1803.4 ps``                 ``worst 13.5 ps``               same 8
bank   ``worst 15.2 ps``                    ``worst 15.2 ps``               same 2
=====  ===================================  ==============================  =========

A full recompute after the pass read the same 13.5 ps at the top. The rest
of the stage (hold repair, routing, report) was not run for this record, and
whether its later reports could meet the same stale required time was not
checked.
