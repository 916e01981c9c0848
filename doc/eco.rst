Functional ECOs
===============

Release 1.5 was release 1.4.1 with one functional change made as an ECO on
the routed top: the patch ``eco/lookup_index_gate.patch`` to a copy of the
RTL, and the script ``flow/cgn_top/eco1.tcl`` on release 1.4.1's final top
database, with the bank partition untouched. The change has since moved into
the RTL (``cgn_link``), and both levels are laid out from it. The ECO's
patches, scripts, makefile (``flow/cgn_top/eco1.mk``, ``tests/xcheck/eco.mk``)
and sign-off configuration (``signoff/cgn_top_eco1.toml``) stay in the tree
as the method for the next ECO. They are outside the build and CI, and they
run at commit ``8da6538``, where ``make signoff`` builds release 1.4.1's
databases and the ECO on them.

Lookup index gating
-------------------

The inbound pipe sends ``{subscriber3[7:2], udp3, offset3}`` to every bank
link in every cycle, and each link registered it for its bank's
``lookup_index`` pins whether or not a check was launched there. A bank
decodes its mapping macro from those pins as ``8'(lookup_request &&
!init_active) << lookup_row[10:8]``. That is 0 in silicon without a request,
but X in simulation for an X index, so with idle data X the banks' SRAM
enables read X. In silicon all four index copies toggle with every check,
although each check goes to one bank.

After the ECO a bank's ``lookup_index`` pins are zero at every clock edge at
which its ``lookup_valid`` pin is low, from the link's reset on, and carry
the index of the check otherwise. The outbound pipe zeroes ``hairpin_index``
in the same way unless a hairpin check is launched.

Form of the change
~~~~~~~~~~~~~~~~~~

Synthesis merged the four links' index registers, whose inputs are the same
net, into one set of 13 flops (named ``g_link[3].u_link.bank_lookup_index``
in the netlist). They stand in the spine at x = 141 to 147 um and y = 134 to
241 um, below every pin group (the banks' index pins are at y = 243 to 245 um
and 269 to 271 um, on x = 120.8 and 181.1 um). A buffer tree takes their
outputs to all four banks' pins, up to about 180 um from the far pin. Gating the registers'
inputs per bank would need 39 more flops on the clock tree. The gate
therefore follows the register instead::

    bank_lookup_index = {13{bank_lookup_valid}} & launch_lookup_index

``bank_lookup_valid`` is the link's own valid register, loaded in the same
cycle as the index register, so at every clock edge each bank sees the
value that a gated register would hold. Once the link's reset has cleared the
valid register, the pins are zero whatever the index register holds. Within
a cycle the pins can pulse where the gate's inputs arrive apart, which a
register would not do. The RTL patch renames the index register to
``launch_lookup_index`` and gates the link's output.

Cells and placement
~~~~~~~~~~~~~~~~~~~

For each bank and bit one AND2x2 takes the net that reaches the pin today on
input A, and the bank's enable on input B, and drives the pin alone. The
gate stands beside the pin's present driver, which is the last cell that the
bank shares with another bank (a BUFx10 or BUFx6f at x = 142 to 148 um,
y = 243 to 245 um for banks 0 and 1, a BUFx12 at y = 214 to 218 um for banks
2 and 3, and for bit 6 the inverter after the register). From there to the
pin the wire is 30 to 80 um long and is quiet while the bank is idle.

Each bank's 13 B inputs hang on one BUFx2 at the centre of its gates, fed
from the net of the bank's ``lookup_valid`` pin. The inverter after the valid
register thus gains one load. So the plan is 56 cells: 52 gates and 4
buffers.

The routed top is full of fill. Each new cell takes the nearest run of
abutting fill cells of exactly its own width within 10 um of its target, and
those fill cells are removed. No start cell moves, changes size or goes,
and the clock tree is not touched. Only the nets whose pins changed are
routed again: the 52 new pin nets, the 4 enable nets, the 4 valid nets and
the index nets that lost a bank pin.

Timing
~~~~~~

The paths that change end at the banks' input registers. In release 1.4.1
their setup slack at the slow corner is 530 to 735 ps and their hold slack at
the fast corner 53 to 174 ps, so one gate and one buffer fit. The script's
checks cover only the paths through the new cells. It sizes a gate up where
its output misses the setup target (10 ps) or is over the data slew target
(280 ps), and stops if a new cell's input is over that slew target or a path
through a new cell is under the hold margin (12 ps). Paths into the index registers are not changed. Scan passes
through the index and valid registers as before, and in shift mode the
gates only pass whatever the valid register shifts.

Sign-off
~~~~~~~~

``signoff/cgn_top_eco1.toml`` has the top's locked limits, the patched RTL
and bench copy, the synthesis of the patched RTL for equivalence, and a
``[frozen]`` table whose start is release 1.4.1's final top database. It
keeps the ports, pins, pin order, outline, the placement of every start cell
and the clock tree, with no exception. The check does not count the fill
cells that the new cells displace, and the ECO stage lists them in its
reports (``eco1_fill_removed.txt``).

What the ECO does not change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank still registers its pins every cycle, and the index register in the
spine still loads the stage-3 index every cycle, so the spine's buffer tree
up to the gates toggles as before. At one check a cycle spread over the four
banks, a bank's valid is high a quarter of the time, and a bit of the wire
from a gate to its pin toggles 7/32 of cycles instead of 1/2. That is an
estimate of 56% less on those wires, less the new loads: 52 gate inputs on
the index nets at the full rate, and on each valid net a branch, a buffer and
13 gate inputs that toggle with the valid (3/8 of cycles). Pulses where a
gate's inputs arrive apart add to it. The bank's sign-off power, which the
top counts for each copy, comes from the bank's own run and does not see the
quieter pins.
