release_19: release 1.5, the lookup index ECO
=============================================

Commit ``29a4871`` was cloned into an empty folder beside the locked project
files, ``build/`` was linked to an empty folder, and ``make signoff`` ran once
from 22:37 to 01:15. Nothing was stopped or rerun. The run rebuilt release
1.4.1, applied the ECO of the ECO note to its final top, and signed off
``cgn_bank``, ``cgn_top`` and ``cgn_top_eco1`` with ``--record``::

    SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cgn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cgn_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The bank's and the top's final databases were ``release_18``'s byte for byte
(MD5 of ``6_final.odb`` and of the top's netlist); the bank's GDS differed
from ``release_18``'s, which was not traced in the run; read record by record afterwards, the two files differ only in their date stamps (see ``release_20``). The ECO stage printed::

    ECO1_TIMING setup 468.5 ps hold 71.4 ps input slew 210.5 ps, 0 gates resized
    ECO1_FILL removed 168 fill cells
    ROUTER_VIOLATIONS 0
    ECO1_TIMING extracted: setup 504.6 ps hold 77.3 ps through the new gates
    ECO1_CHANGES cells added 56 fill removed 168 nets routed 85
    ECO1_TIME 473 s

and its database, DEF and netlist matched the trial ``lookup_gate_1`` byte
for byte, so the trial's figures and causes hold here: power 246.990 mW
against 246.996 mW, index pin toggles 0.446 to 0.129 a cycle, setup +9.3 ps
and hold +5.4 ps at FF, every ``clk`` sink 1.2 to 1.3 ps later from one new
wire beside the clock trunk. The frozen check read 56 cells added, 0
removed, moved or resized, and 91 nets rerouted.

What failed
-----------

``make signoff`` ended with an error. Three own scripts failed:

* ``vt-mix`` and ``ir-drop`` of the top could not run. The run's Makefile set
  ``ECO1_CHECKS := TOP=$(ECO1_TOP) ...`` before ``flow/cgn_top/eco1.mk``
  defines ``ECO1_TOP``, so the scripts were given an empty top folder::

      openroad -python -exit -threads 2 scripts/vt_mix.py build/cgn_bank/6_final.odb /3_place.odb
      FAIL ir-drop: no routed database /6_final.odb

  The trial had run them with the folder given by hand. The variable is now
  set with ``=``. Both then passed by hand on this run's databases, outside
  the run: SLVT 5.5% of 29,398 cells at the top, and a static drop of
  8.43 mV (1.20%) on VDD and 7.70 mV (1.10%) on VSS against the top's 2.0%
  share (``runs/excerpts/release_19_by_hand.txt``).
* The four-state check's copy failed both runs on the SRAM enables of the
  mapping macros, from the bank's ``held_row`` (pending list). The released
  check passed 2 of 2.

Flat timing passed in both modes (setup +9.3 ps, hold +20.6 ps at SS and
+5.4 ps at FF; shift hold +34.0 and +6.9 ps), the flat clock report passed
(``clk`` 550.9 ps and 76.0 ps, ``lite_clk`` 551.0 ps and 4.7 ps), and the
scan flush of the ECO'd netlist passed 46 of 46. The hand-off was collected
from the ECO'd top, with its note in the manifest.

Release 1.5 is therefore not signed off in full: a run of the fixed commit
must show Vt mix and IR drop within the run, and the enables need a bank
release.
