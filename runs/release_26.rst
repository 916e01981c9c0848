release_26
==========

``make signoff`` of commit ``47cfb21`` (the log packer's clear record and
timeout mends, their cases, and the repair's route in a new session), cloned
into an empty folder beside the locked project files, with ``build/`` linked
to an empty folder, at the pinned thread counts. It ran from 15:34 to 16:31
and stopped in the top's repair after routing with a segmentation fault in
OpenROAD, so neither level was signed off. Lines are in
``runs/excerpts/release_26_eco.txt``.

The bank finished as in ``release_22`` (21,237 cells, setup +29 ps and hold
+9 ps at FF in the flow), since the mends are in the spine. The top routed
clean from 32,414 cells, and before the repair it read -54 ps of setup at SS
and -1 ps of hold at FF on extracted wires. ``lite_clk`` came out 60.0 ps after
``clk``'s mean, over the 50 ps ceiling, and the repair took one delay buffer
out (33.7 ps). The clock slew pass swapped two leaf drivers to SLVT and split
two leaves, and the data slew pass twinned the BUFx24 driver of ``net3392``
(34 of 68 loads). The next placement estimate of a changed net stopped the
session::

    Signal 11 received
     2# est::EstimateParasitics::computeAverageCutResistance(sta::Scene*) in /usr/local/bin/openroad.bin
     3# est::EstimateParasitics::parasiticNodeConnectPins(...)
     4# est::EstimateParasitics::estimateWireParasiticSteiner(...)

We ran the stage again by hand on the run's routed top, each time with one
change, and every run stopped the same way at the first
estimate after the slew passes:

.. list-table:: Repair stage on ``release_26``'s routed top
   :header-rows: 1

   * - change
     - first estimate that stopped
   * - none, with each estimated net printed
     - ``net3408``, the twinned driver's input net; the ``lite_clk`` net
       estimated before the slew passes came through
   * - nets that only gained the twin's input skipped
     - ``net3392``, the twinned net
   * - nets of the data twin skipped
     - ``clknet_leaf_14_u_log.u_writer.data_clk``, the split clock leaf
   * - no ``lite_clk`` delay buffer removed (ceiling raised)
     - after the data slew pass
   * - delay buffer removed through OpenSTA's network edits
     - after the data slew pass
   * - clock slew target raised so that no clock net changes
     - after the data slew pass
   * - no data slew target
     - after the clock slew pass
   * - estimates from global routes instead of placement
     - after the data slew pass
   * - layer RC set again after the SDC was read (2 scenes)
     - after the data slew pass
   * - one thread instead of 8
     - after the data slew pass

The same stage code repaired ``release_25``'s routed top without fault
(``eco_route_1`` trial 5), where the same passes also swapped clock drivers
and twinned a data driver, so the fault seemed to depend on this database.
No finish stage, sign-off or own script ran on this run.

The cause was found afterwards under gdb on the same routed top. The fault
is a load through a null pointer in ``computeAverageCutResistance``, whose
first read is the estimator's block (``mov 0xf8(%rdi),%rax`` gave 0).
``est::estimate_parasitic_net`` reads that block, but only a full
``estimate_parasitics`` or a resizer command's incremental guard sets it. In
``release_25`` the clock slew pass had split a leaf with ``insert_buffer``
before the first estimate, and here it only twinned nets through the
database, so no resizer command had run. A full estimate ahead of the stage
stopped the fault but left the estimator tracking every later database edit,
and the next ``insert_buffer`` refused with EST-0104. The stage now opens and
closes the guard first with a hold repair whose margin (-1 us) no endpoint
can miss. On this routed top the stage then ran to the end: 0 router
violations, setup -6 ps at SS and hold +7 ps at FF, and the finish stage
left setup at -6 ps on the log FIFO's park register, whose 512 enables took
``log_wready``. That path is mended in the RTL of ``release_27``.
