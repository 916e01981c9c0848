release_20: release 1.5, the lookup index ECO with every own script in the run
================================================================================

Commit ``8da6538`` (release 1.5's ECO with the Makefile fix of ``c461372``)
was cloned into an empty folder beside the locked project files, ``build/``
was linked to an empty folder, and ``make signoff`` ran once from 02:33 to
05:43 at the pinned thread counts. Nothing was stopped or rerun. The run
rebuilt release 1.4.1, applied the ECO of the ECO note to its final top,
signed off ``cgn_bank``, ``cgn_top`` and ``cgn_top_eco1`` with ``--record``,
collected the hand-off from the ECO'd top and ran the own scripts on it::

    SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cgn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cgn_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    own-checks: 5 passed, 0 failed
    eco1-scan-shift: 46 passed, 0 failed
    xcheck runs: 2 passed, 0 failed
    xcheck runs: 0 passed, 2 failed
    make: *** [Makefile:497: signoff] Error 1

The last ``xcheck`` line is the four-state check's copy that watches the
bank pins (``make eco1-xcheck``); it is the only failure of the run, and it
stands in the pending list (below). The lock check passed at all three
levels. The hand-off manifest names commit ``8da6538f78d3`` with a clean
tree. The excerpts are ``runs/excerpts/release_20_*.txt``.

Repeatability
-------------

The bank's and release 1.4.1's top final databases and netlists are
``release_18``'s and ``release_19``'s byte for byte (MD5 of ``6_final.odb``
and ``6_final.v``), and the ECO'd top's database, DEF and netlist are
``release_19``'s; its SPEF differs only in the ``*DATE`` line. The GDS files
were compared record by record with ``scripts/gds_compare.py``, which leaves
out only the BGNLIB and BGNSTR date stamps::

    bank, release_18 against release_20:     PASS gds: 6847693 records compared, all equal but 126 that differ only in their date stamps (BGNLIB, BGNSTR)
    top, release_18 against release_20:      PASS gds: 17849485 records compared, all equal but 175 that differ only in their date stamps (BGNLIB, BGNSTR)
    ECO'd top, release_19 against release_20: PASS gds: 17861732 records compared, all equal but 175 that differ only in their date stamps (BGNLIB, BGNSTR)

The script was seen to fail on a copy of the bank's GDS with one byte of its
first XY record flipped (``FAIL gds: record 10 differs (type 0x10 at byte
120, type 0x10 at byte 120)``) and on a copy cut at 30 MB (``FAIL gds: ...
broken record at byte 29999994``). Every sign-off figure of the three
levels' reports equals ``release_19``'s; only the bench's simulation time
differs.

The ECO stage
-------------

::

    ECO1_GATES 56 cells on 4 banks
    ECO1_TIMING setup 468.5 ps hold 71.4 ps input slew 210.5 ps, 0 gates resized
    ECO1_FILL removed 168 fill cells
    ROUTER_VIOLATIONS 0
    ECO1_TIMING extracted: setup 504.6 ps hold 77.3 ps through the new gates
    ECO1_CHANGES cells added 56 fill removed 168 nets routed 85
    ECO1_TIME 558 s

The stage took 9:18 against 7:53 in ``release_19``, on the same inputs and
thread count, with the same output; the difference is the machine's load.
The frozen check of ``cgn_top_eco1`` read 56 cells added, 0 removed, moved
or resized, and 91 nets rerouted, and its goals passed 9 of 9.

Figures against release 1.4.1
-----------------------------

``release_18`` is release 1.4.1. Sign-off's figures come from the reports of
the levels named; the flat figures and the clock report from the own
scripts on the ECO'd top's netlist and SPEF (``build/checks_eco1``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_18``
     - ``release_20``
   * - sign-off power at the workload (top)
     - 246.996 mW
     - 246.990 mW
   * - index pin toggles a cycle, mean of 52 (``scripts/index_toggles.py``)
     - 0.446
     - 0.129 (0.126, 0.122, 0.143, 0.125 by bank)
   * - top setup at SS; hold at FF and SS
     - +9.7 ps; +5.5, +19.5 ps
     - +9.3 ps; +5.4, +20.6 ps
   * - flat setup; hold at SS and FF; shift hold at SS and FF
     - +9.7 ps; +19.5, +5.5 ps; +34.0, +6.9 ps
     - +9.3 ps; +20.6, +5.4 ps; +34.0, +6.9 ps
   * - flat ``clk`` insertion and skew; ``lite_clk``
     - 549.6, 76.0 ps; 551.0, 4.7 ps
     - 550.9, 76.0 ps; 551.0, 4.7 ps
   * - clock skew, port skew, clock pin slew at the top (sign-off)
     - 65.8 ps, 33.9 ps, 50.5 ps
     - 65.8 ps, 33.9 ps, 50.5 ps
   * - static IR drop, sign-off; own script from the bumps
     - 0.98%; 1.20% VDD, 1.10% VSS
     - 0.98%; 1.20% VDD, 1.10% VSS
   * - SLVT share of the spine (own script)
     - 5.5% of 29,342
     - 5.5% of 29,398
   * - placed cells of the top; cell area
     - 29,342; 5,225.1 um2
     - 29,398; 5,229.9 um2
   * - scan flush; four-state check of the control outputs
     - 46 of 46; 13 of 13 in both runs
     - 46 of 46; 13 of 13 in both runs
   * - four-state copy: index pins; SRAM enables
     - not watched
     - known in both runs; X on the mapping macros' enables

The toggle rates come from sign-off's activity of the workload run on each
final netlist (``build/signoff/cgn_top/activity/activity.tcl`` and
``build/signoff/cgn_top_eco1/activity/activity.tcl`` of this run). The worse
setup, hold at FF and insertion are the ECO trial's (``lookup_gate_1``): one
new wire beside the clock trunk makes every ``clk`` sink 1.2 to 1.3 ps later.

What failed or went unchecked
-----------------------------

* The four-state check's copy failed both runs, as in ``release_19``::

      FAIL u_bank0 SRAM enables: X in 341 of 600 cycles after reset, first in cycle 259 on g_map[0].u_map.u_macro.ce_in, 16 of 18 pins X

  and the same for the other three banks, with idle data 0 and X, while the
  index pins of all four banks passed. The source is the bank's ``held_row``
  (pending list, ``eco1-xcheck/sram-enables``); the bank is not changed in
  release 1.5.
* ``make signoff`` therefore ended with an error (status 2 from the shell).
* The sign-off runs' DRC ran on 323 of the top's 1,612 windows, as in every
  release, and the kit has no antenna rules or LVS deck (sign-off's notes in
  the excerpts).
* CI (``.ci/run``, ``make ci``) passed 4 of 4 in a fresh clone of
  ``8da6538`` with an empty HOME in 658 s, beside this run, and again on
  ``269a57b`` (this record's commit) in 663 s.
