lookup_gate_1: the lookup index ECO on release 1.4.1's routed top
==================================================================

The ECO of release 1.5 (the ECO note, section "Lookup index gating") ran
on the final top database of ``release_18``, before the release run, in a
work tree of commits ``25c23f3`` and ``bfe11c7``. The bank and the top up to
its final database were ``release_18``'s files, linked in. Each stage was run
by hand or by make with the base stages marked old, and the sign-off of
``cgn_top_eco1`` ran once in full and once for ``frozen`` alone. None of it
is a release.

Netlist before the ECO
----------------------

The four links' lookup index registers are one set of 13 flops in the
netlist, ``g_link[3].u_link.bank_lookup_index``, at x = 141 to 147 um and
y = 134 to 241 um, because synthesis merged registers that load the same
net. Their buffer trees split per pair of banks at y = 243 to 245 um (banks
0 and 1) and 214 to 218 um (banks 2 and 3). Bit 6 has no buffer, and the
inverter after its register drives all four pins. The paths to the bank
pins had 530 to 735 ps of setup slack at SS and 53 to 174 ps of hold at FF.
So the gate follows the register, which needs no new flop and no clock tree
change.

First run: gates on the valid net
---------------------------------

The first script hung each bank's 13 gates directly on the net of its
``lookup_valid`` pin. Placement estimates read 349.1 ps of slew on a gate
input, and the extracted database 346.7 ps at ``u_bank2``'s valid pin and
340.0 ps at ``eco1_u_bank2_lookup_gate_6/B``, at SS::

    VALID bank2 slew 346.720459 setup 554.211243 hold 134.602997
    SLEW 340.040131 eco1_u_bank2_lookup_gate_6/B

The inverter after bank 2's valid register is an INVx1 60 um from its pin
and 20 um from its gates, and it drove 25.4 fF. Each bank's gates now take
their enable from one BUFx2 at their centre, and the script stops on any new
input over the 280 ps target. With it the worst new input read 210.5 ps by
estimate.

Second run
----------

::

    ECO1_GATES 56 cells on 4 banks
    ECO1_TIMING setup 468.5 ps hold 71.4 ps input slew 210.5 ps, 0 gates resized
    ECO1_FILL removed 168 fill cells
    ROUTER_VIOLATIONS 0
    ECO1_TIMING extracted: setup 504.6 ps hold 77.3 ps through the new gates
    ECO1_CHANGES cells added 56 fill removed 168 nets routed 85

The stage took about 6 minutes, most of it in the detailed router. The
stage's own figures before and after were the same to the picosecond except
hold at FF (+6 ps before, +5 ps after, rounded by the stage).

Bench and assertion
-------------------

The first test patch added the rule to a copy of the bench as a checker bound
into ``cgn_bank``. Sign-off's design check rejected it::

    fail bench/inside: 1 places where the bench reaches inside the design: ... bind cgn_bank

The bench may not reach inside the design, so the rule is an immediate
assertion in the patched RTL at each bank's pins in ``cgn_top``
(``eco/lookup_index_check.patch``), which Verilator evaluates in every run.
With it, the patched RTL passed lock, design and bench (16 of 16 items). A
copy with the assertion and release 1.4.1's link failed both runs that it
was given::

    fail run/test=workload: %Error: cgn_top.sv:489: Assertion failed in cgn_top_tb.dut.g_index_check[0]: 'assert' failed.
    fail run/test=resets: %Error: cgn_top.sv:489: Assertion failed in cgn_top_tb.dut.g_index_check[0]: 'assert' failed.

Sign-off of the trial
---------------------

The full run gave 29 checks passed, equivalence against the patched
synthesis and ``rtl`` included. Two failed. ``record`` failed because the
run was not recorded. ``frozen`` failed on its exception list, since the
check does not count displaced fill::

    fail listed: 168 frozen.except names that match no change: FILLER_790_2647, ...

The list was removed, and ``--only frozen`` then passed 6 of 6. Figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4.1 (``release_18``)
     - trial
   * - setup, hold at FF (sign-off)
     - +9.7 ps, +5.5 ps
     - +9.3 ps, +5.4 ps
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 56, 0, 0, 0; 91
   * - sign-off power (clock)
     - 246.996 mW (4.59 mW)
     - 246.990 mW (4.59 mW)
   * - standard cells in the power table, new cells
     - 16.436 mW
     - 16.430 mW, of which the new cells 0.025 mW
   * - index pin toggles a cycle, mean of 52 bits
     - 0.446
     - 0.129
   * - flat clk insertion and skew
     - 549.6 ps, 76.0 ps
     - 550.9 ps, 76.0 ps
   * - static IR drop, top
     - 0.98%
     - 0.98% (own script: 1.20% VDD, 1.10% VSS of the 2.0% share)
   * - scan flush
     - 46 of 46
     - 46 of 46

The toggle rates come from sign-off's activity of the workload run on the
final netlists. The valid pins toggle 0.22 to 0.25 times a cycle and are high
13 to 16% of cycles, so the gated pins toggle 0.12 to 0.14 times a cycle.

Setup fell 0.4 ps on the worst path, ``log_wready`` into the enable of
``u_log.u_writer.u_data_gate``, which the ECO does not touch. Every ``clk``
sink arrives 1.2 to 1.3 ps later (mean 479.4 to 480.6 ps), since the new wire
``eco1_u_bank3_lookup_index_4`` runs beside the trunk net
``clkbuf_trunk_1_net`` and adds 0.54 fF of coupling (22.62 to 23.15 fF in the
SPEF). The skew does not change, and the path's input budget and capture
clock move by different amounts. Hold at FF fell 0.1 ps in the same way.

The four-state check
--------------------

Release 1.5's copy of the four-state check passed the index pins of every
bank in both runs and failed the mapping macros' enables in both, from cycle
259, with idle data 0 as well as X::

    FAIL u_bank0 SRAM enables: X in 341 of 600 cycles after reset, first in cycle 259 on g_map[0].u_map.u_macro.ce_in, 16 of 18 pins X

The source is inside the bank: ``held_row`` has no reset and reaches the
access arbiter as ``write_row``, which shifts a zero by it. The bank is not
changed in release 1.5, so the miss is listed as pending. Gating
``write_row`` with its request on a scratch copy passed both runs. On release
1.4.1's RTL with idle data X the check also failed the index pins, 13 of 13
in every bank from cycle 0 (``make eco1-xcheck-test``).

Not run here: the hand-off's manifest with sign-off figures (the run was
collected before the sign-off report existed) and CI.
