# Hiunchuli-CGN

Hiunchuli-CGN is the carrier-grade NAT mapping and filtering engine of one
quarter of an access gateway: 256 subscribers, each with a public address and
64-port TCP and UDP blocks set by a register formula. It allocates a port for
every new outbound flow, filters every inbound packet against the mappings
(endpoint-independent filtering, hairpin included), ages out idle mappings and
logs every allocation and release to a ring in memory over AXI4. It is built
in ASAP7 at 1.0 GHz as a spine (`cgn_top`) between four mirrored copies of one
hardened bank partition (`cgn_bank`), with 38 SRAM macros.

![Floorplan of cgn_top: four mirrored banks with their SRAMs, the spine with its cells and log FIFOs, and the pin bands](doc/figures/cgn_top_floorplan.png)

The picture is drawn by `scripts/floorplan_picture.py` from the routed
databases of run `release_20` (the top after its ECO): the banks with their
orientation and SRAM outlines, the two log FIFO macros, the spine's
standard-cell density and the pin bands.

## Current release

**Release 1.5 is commit `8da6538`, run `release_20`.** It is release 1.4.1
with one functional ECO on its routed top: each bank's lookup index pins are
zero unless its lookup is launched. One uninterrupted `make signoff` of a
clean checkout gave SIGNOFF PASS for `cgn_bank`, `cgn_top` and the ECO'd top
`cgn_top_eco1`, and the own scripts passed but the four-state check's copy
that watches the banks' SRAM enables. Every figure in the table below comes
from `release_20`, the column before from `release_18` (release 1.4.1,
commit `44ab83a`). The earlier releases, their commits, runs and change
lists are in the release history (`doc/releases.rst`), and each run's own
lines are in its record in `runs/`, with excerpts in `runs/excerpts/`.

## The head, after release 1.5

The head repairs defects of release 1.5 in the RTL and constraints, and
release 1.5 still has them:

* The log writer counts RING_WRITE for a ring opened while LOG_ERROR is still
  set, and a closed ring keeps the RING_BASE and RING_SIZE it was opened with.
* The log FIFO fills to 64 beats while W is stalled, through two 512-bit park
  registers that follow the macro output while free, so that WREADY reaches
  none of their enables.
* A pad request in the cycle that packs a burst's last record pads nothing.
* After a formula change the ports open once the initialisation has
  finished. A marker in each bank queue orders the clear record, and a
  formula write is refused until the last initialisation has passed the
  packer.
* Clearing LOG_ENABLE while the markers of the last initialisation are owed
  drops its clear record and the events still ahead of the markers, as an
  initialisation with LOG_ENABLE clear does, so no ring opened after the
  ENABLE holds an earlier event without the clear record after it.
* LOG_TIMEOUT counts only cycles in which no record waits for the packer, a
  value from 1 to 6 acts as 7, and the timeout pads nothing in a cycle in
  which a record waits, so a short timeout no longer pads bursts while events
  wait.
* The packer has the plan's assembly register and two holding registers
  (it had one holding register), and the log FIFO parks the first beat of
  each burst and keeps one beat parked while the burst is read, so a packer
  beat goes in during a burst with W prompt. Under full load with every
  mapping expiring the packer stops 4.7 cycles a burst at depth 16 (it
  stopped 12 in release 1.5), and the outbound rate is 0.932 a cycle at
  depth 16 and 0.941 at depth 32 (0.84 in release 1.5).
* Each stacked hairpin check counts its own wait for the starvation guard.
* The SRAM derate reaches the macros' setup and hold checks (55 ps).
* Release 1.5's lookup index gate and its assertion are in the RTL, and the
  bank's `held_row` has a reset, so the four-state check watches every bank
  macro enable and passes.
* `log_wready` meets the W data take and the FIFO macro enables in kit AO21
  cells fed with the terms for both of its values, and the W data register
  has eight clock gates of 64 bits, so no `log_wready` path is near the
  limit. The tree stage delays port registers 20 ps or more ahead of the
  mean.
* The bench's closing phase gives each bank a block of back-to-back requests
  from idle, and every result must carry the lowest free offset.
* The four-state check also reads the 40 `scan_out` bits from time 0, each
  of which must read 0 until the chains are stitched, and it runs in CI with
  its failing copies (`make ci-xcheck`). Sign-off's two-state bench reads an
  undriven output as 0, so no other check sees an undriven scan output.
* The top's tree stage moves a tree-builder leaf driver more than 30 um from
  its sinks to their median, gives the far half of a leaf over 90 um a twin
  of its buffer in place of a buffer level, and takes `lite_clk` buffers to
  SLVT on the latest register's path and on the trunk. After routing, each
  bank pin gets a delay buffer behind its branch buffer while the banks'
  earliest sink lies more than 90 ps ahead of the latest sink and the buffer
  narrows `clk`'s span through both levels; every routed delay buffer goes
  behind the driver that it delays, so the tap's net keeps its extracted
  wires; and the clock slew cut moves a far buffer by a twin in place of a
  buffer level.

Each repair has a case that failed before it and passes after it at event
queue depths 8, 16 and 32 (`make ci-depth`), except `clearowed`, which cannot
fail at depth 8 (`doc/verification.rst`). The bench now counts an AW still
waiting when LOG_ENABLE is set again as the closed ring's. The repair after
routing goes on in a new session where the router stops or leaves violations
(`runs/eco_route_1.rst`).

The head is not a release yet. `release_31`, one `make signoff` of a clean
checkout of commit `d14ee92` (the head's RTL, bench, constraints and flow),
gave SIGNOFF PASS for `cgn_bank` (28 checks) and `cgn_top` (29 checks);
its own-script stage, scan flush and four-state runs had not finished when
this was written.
The project's flat timing and flat clock report, run by hand on the netlists
and SPEF that the run's sign-off had exported, passed: setup +10.7 ps at SS,
hold +9.1 ps at FF and +28.7 ps at SS, shift hold +10.1 ps at FF, `clk`
561.8 ps of insertion and 89.6 ps of skew through both levels (472.2 to
561.8 ps), `lite_clk` 547.0 ps and 40.5 ps (`runs/release_31.rst`). Release
1.5 stays the release until a run of the head has finished with SIGNOFF PASS
at both levels and every own script passing. The layout comes from
`trial_31`, which found the two flow faults that the head mends: a buffer
level behind a cut leaf, and a repair after routing that timed the clock
tap's net on its placement estimate once the bank delays changed its pins
(`runs/trial_31.rst`). The last run that finished, `release_28` (commit
`5a5233e`), gave SIGNOFF PASS
for `cgn_bank` (28 checks, mutants 26 of 30) and `cgn_top` (29 checks,
setup +10.7 ps at SS, hold +9.0 ps at FF, port skew 37.7 ps), and flat
timing, the scan flush and both four-state runs passed. The own flat clock
report failed: `clk` skew 107.3 ps, `lite_clk` insertion 651.8 ps and skew
119.3 ps, against 100, 600 and 100 ps (`runs/release_28.rst`, picture
`runs/excerpts/release_28_top.png`); the same report on `release_31`'s
exported netlists and SPEF meets all three, so they are no longer pending.
`release_30` (commit `cda6650`) was stopped by hand in the top's tree stage
once `trial_31` had shown that its repair after routing misses hold at FF.
Earlier runs of the head: `release_22` (commit `f00bbbb`) missed setup after the repair after routing,
`park_enable_1` (commit `58aeb38`) and `release_25` (commit `efb48fd`) kept
251 router violations in the repair's session, `release_24` was stopped by
hand, and `release_26` (commit `47cfb21`) stopped when OpenROAD crashed in
the repair's first placement estimate. That fault was the estimator's unset
block, and the repair stage now opens the resizer's guard first
(`runs/release_26.rst`). `release_27` (commit `93f3d24`, the head's RTL and
flow less the later generator, document and record commits) ran through and
gave SIGNOFF FAIL at both levels: the bank's mutant draw caught 25 of 30,
and the top missed setup by 10.7 ps and port skew by 5.4 ps, with the flat
`clk` skew at 103.9 ps (`runs/release_27.rst`). The figures in the table
below are still release 1.5's.
Release 1.5's ECO (`eco/`,
`flow/cgn_top/eco1.mk`, `flow/cgn_top/eco1.tcl`, `tests/xcheck/eco.mk`,
`signoff/cgn_top_eco1.toml`, `designs/cgn_top_eco1.json`) stays in the tree
outside the build and CI, and it runs at commit `8da6538`.

## Targets and measured results

Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps
uncertainty, hold at the fast corner (FF), on extracted parasitics. "Flat"
figures are the project's own scripts on both levels' netlists and SPEF as
sign-off exported them. Bank figures are the same partition in both columns.

| target | limit | release 1.4.1 (`release_18`) | release 1.5 (`release_20`) | state |
|---|---|---|---|---|
| SIGNOFF PASS | every level | `cgn_bank` 28, `cgn_top` 29 checks | `cgn_bank` 28, `cgn_top` 29, `cgn_top_eco1` 30 checks | met |
| inbound checks accepted a cycle (workload) | 1.0 | 1.0 | 1.0 | met |
| verdict and allocation latency, port to port | at most 14 and 16 cycles | 12 and 12 | 12 and 12 | met |
| latency spread across banks | 0 | 0 | 0 | met |
| allocations into one bank, distinct rows | one every two cycles | 0.50 | 0.50 | met |
| bench runs, gatesim items | all | 16 of 16, 24 of 24 | 16 of 16, 24 of 24 | met |
| coverage, lines and branches (top) | 90% | 99.6%, 99.3% | 99.6%, 99.3% | met |
| mutants caught, all and control (top) | 85% of 30, 70% of 20 | 90.0%, 95.0% | 90.0%, 95.0%; 86.7%, 95.0% in the patched RTL's draw | met |
| bank setup, hold at FF | 0 | +15.4 ps, +7.5 ps | +15.4 ps, +7.5 ps | met |
| top setup | 0 | +9.7 ps | +9.3 ps | met, worse (an ECO wire beside the clock trunk, release history) |
| top hold at FF and SS | 0 | +5.5 ps, +19.5 ps | +5.4 ps, +20.6 ps | met, worse at FF |
| flat setup; hold at SS and FF | 0 | +9.7 ps; +19.5, +5.5 ps | +9.3 ps; +20.6, +5.4 ps | met |
| flat shift hold at SS and FF | 0 | +34.0, +6.9 ps | +34.0, +6.9 ps | met |
| `clk` insertion and skew through both levels (flat) | 600 ps, 100 ps | 549.6 ps, 76.0 ps | 550.9 ps, 76.0 ps | met |
| `lite_clk` insertion and skew (flat) | 600 ps, 100 ps | 551.0 ps, 4.7 ps | 551.0 ps, 4.7 ps | met |
| clock pin slew; port skew at port registers | 60 ps; 50 ps | 35.6 ps bank, 50.5 ps top; 19.9, 33.9 ps | same | met |
| pin slew | 320 ps | no pin over | no pin over | met |
| static IR drop, sign-off | 1.0% bank, 2.0% top | 0.73%, 0.98% | 0.73%, 0.98% | met |
| static IR drop from bumps, own script | shares 1.0%, 2.0% | 0.81%, 1.20% | 0.81%, 1.20% | met |
| sign-off power at the workload (top, banks at their own run) | below 246.996 mW | 246.996 mW | 246.990 mW | met |
| toggles a cycle of the banks' index pins (mean of 52) | lower | 0.446 | 0.129 | met |
| start cells moved, removed, resized; clock tree | none; unchanged | | 0, 0, 0; unchanged | met |
| cells added by the ECO | at most 112 | | 56 | met |
| nets routed again; ECO stage run time | only the changed; minutes | | 91 by sign-off's count (85 by the stage's); 9:18 | met |
| DRC, LVS, router markers | clean | clean | clean | met |
| die area | 29,700 um2 bank, 157,200 um2 top | 29,263 um2, 155,163 um2 | same | met |
| bank utilisation, macros counted | 53% +- 3 points | 51.9% | 51.9% | met |
| SLVT share | at most 35% | 10.1% bank, 5.5% spine | 10.1%, 5.5% | met |
| SRAM macros; scan chains | 38; about 800 flops at most | 38; 627 a bank chain, 472 spine, 105 `lite_clk` | same | met |
| scan flush through every chain, routed netlists | all | 46 of 46 | 46 of 46 | met |
| four-state check, control outputs, idle data 0 and X | known | 13 of 13 | 13 of 13 | met |
| packer pause at a burst end, full load with every mapping expiring | about 4 cycles | | about 12 | missed on the head: up to 5, 4.7 a burst at depth 16, 4.9 at 32 (`packerrate`) |
| packer peak, records a cycle | about 1.88 | | | missed on the head: 1.837 at depth 16, 1.850 at 32 |
| outbound requests a cycle, same load | near 0.94 | | 0.84 | met on the head: 0.932 at depth 16, 0.941 at 32 |
| stamp bound, cycles | 5 + 2 x (depth + 4) + 4E + P, 70 after a stall | | | missed on the head by the derivation (5E, 71); the bench's tighter bound passes |
| four-state copy: banks' index pins and 36 SRAM enables | known | not watched (index X with idle data X) | index pins known; the 8 mapping macros' enables of each bank X from cycle 259 | missed in release 1.5, passes on the head |

## Size

Cell counts of `release_16`, whose databases `release_18` and `release_20`
repeated byte for byte (their GDS files equal but for date stamps), with the
hold buffers counted by the endpoint that they serve
(`scripts/hold_census.py`); the ECO'd top's counts are sign-off's:

| level | synthesis | placed, before the tree | after the tree stage | routed, final | hold buffers (scan step, SRAM input, register, port) |
|---|---|---|---|---|---|
| `cgn_bank` (each) | 19,154 | 19,071 | 20,826 | 21,059 | 627, 61.3 um2 (205, 143, 105, 174) |
| `cgn_top` (spine), release 1.4.1 | 22,490 | 25,295 | 28,184 | 29,342 | 1,862, 190.0 um2 (452, 377, 319, 714) |
| `cgn_top` after the ECO | 22,806 (patched RTL) | | | 29,398 (56 added) | 1,862 |
| chip | 99,106 | 101,579 | 111,488 | 113,634 | 4,370 |

The requirements estimate about 112,000 placed cells. Before the tree the
chip has 101,579, 9% under the estimate, since the bank is below its
estimate of 24,000 and the spine above its 16,000 (its 32-entry completion
buffer alone is about 6,500 cells). Nothing was padded or cut.

## Open

* The head is not a release yet: `release_31` of `d14ee92` gave SIGNOFF PASS at both levels, but its own-script stage, scan flush and four-state runs had not finished when this was written. Its flat clock figures, read by the project's script by hand on the run's exported netlists and SPEF, meet both caps (`clk` 561.8 ps and 89.6 ps, `lite_clk` 547.0 ps and 40.5 ps).
* The spine's own span sets the `clk` skew (472.2 to 561.8 ps flat in `release_31`): once routed, the wire from the clock tap to the first spine node reads 60 ps against 39 ps at the tree stage, and the packer's beat registers behind the FIFO source delays are the latest sinks.
* The spine has grown by about 6,100 cells since release 1.5 with the log repairs (35,503 routed), and sign-off power at the workload is 247.3 mW in `release_28`, above release 1.5's 246.99 mW.
* The closing phase is skipped in `fullload` (no row with ten free offsets), and wherever a case ends with the log held, stalled or full or a clear record owed. Its block floor (103 cycles) is one cycle above the measured 102. It does not reach row 6 of the allocator's write-back buffer, which no run fills past five rows. The lowest-free rule assumes that the bench holds every offset that the bank holds.
* The repair cases run in the depth builds and CI only, since the bench list is at its limit of 12 runs, so sign-off's coverage, mutants and gate runs do not use them.
* With LOG_TIMEOUT 20 and up, mixed traffic fails the bench's padding rule (padding seen 20 cycles after the last record at LOG_TIMEOUT 24), with the RTL before the packer mends too; not traced to the RTL or the bench.
* `clearowed` cannot fail at depth 8, and at depth 16 only its error-stopped part reaches the lost clear record. `clearreclose` fails before its mend at depth 32 only: at depth 8 the reopened ring takes every waiting event before the next write can close it, and at depth 16 the held log has emptied the bank queues by the formula change, a weakness of the case. Its ring watch (action 0x50) counts a record as from before the change by its slot, so the case gives later allocations to new subscribers.
* The packer's pause at a burst end is up to 5 cycles (4.7 a burst at depth 16, 4.9 at 32) against the plan's about 4, and its peak is 1.837 and 1.850 records a cycle at depths 16 and 32 against about 1.88 (missed, `packerrate`). An entry of the packer is freed only in the cycle after the write that follows a burst's reads. Reading a whole burst ahead of its AW might take the cycle back, and was not tried. The `packerrate` floors sit 0.004 to 0.017 under the outbound rates of seeds 34 to 36.
* The stamp bound that the design keeps is 5 + 2 x (EVENT_QUEUE_DEPTH + 4) + 5E + P cycles and 71 cycles after a stall, against the specification's 4E and 70 (missed by the derivation). The bench checks the tighter 5 + 2 x (depth + 4) + 4 and 70 after a stall, and every case passes them. The seeded timeout runs that trailed the bench's bound at depth 8 were not repeated after the timeout was gated.
* No run was checked to reach the second park register's take of the next beat when W takes a parked beat in the cycle of a write.
* A router that stops in the repair's session leaves every later run of that session with the same violations; the stage routes on in a new session, and the cause was not traced.
* The model does not refuse a formula write while an initialisation waits for the log; the case gives those responses itself. The stale-marker part of `clearready` cannot fail through the register port.
* `g_map[0..3]` and `u_bitmap` are clocked 30 to 40 ps after `g_map[4..7]` and carry 143 of the bank's 627 hold cells (findings AF, AH).
* The top's clock trunks may take any layer from M4 to M7, so the chip's insertion and the `lite_clk` lag move with the router.
* The repair after routing times the clock nets it changes on placement estimates and checks a gate delay's span only (findings V, W).
* A repair twin of a `share_clk` leaf left two `share_shift` registers 24 ps late in `release_17` (hold +0.2 ps at FF).
* The flow's shift-mode sessions time 2,871 of the bank's 8,899 hold checks (the kit's clock gate models); sign-off times all.
* The hand-off's shift SDC names other reference registers than sign-off, and its hold reads up to 28 ps better.
* The global route stage picks the port budgets' reference register before parasitics are estimated.
* At event queue depth 8, `fullload` fails its steady-ready rule and `alloc` its rate floor (about 0.4), in the depth runner only.
* Repeated code: the bench's procedural modes of its inbound and outbound drivers, the clock tree buffer walk in the bank's settings and the top's distribution, the twin cell creation in the repair and in the top's tree stage's leaf cut, the detailed route call and its check in the repair's two sessions (`eco.tcl`, `eco_route.tcl`), the extraction read in the repair and the finish, and the bench's release of earlier allocations at a clear record and at the end of the clear-owed watch.
* Release 1.3's commit lacks the SLVT clock gate's test model, so a build of it whose repair swaps one in stops in the scan flush.
* The mutant draws leave the survivors listed in the verification note.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Python 3 with pytest runs the model's tests.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the bench with its mutants through `signoff`, the
repair cases at event queue depths 8, 16 and 32, the four-state check of the
RTL with its failing copies, the bank flow through
placement with early sign-off of both levels, and the floorplan and scan
check with its failing-input test. Stages are rebuilt when the content of an
input changes.

| command | what it does |
|---|---|
| `make bank-finish`, `make finish-top` | each level to GDS |
| `make handoff` | GDS, netlist with scan, SPEF, SDC of both modes, LEF and Liberty at three corners of both levels, with a manifest in `build/handoff` (`make handoff-sdc-test` shows its SDC check failing) |
| `make own-checks` | flat timing, flat clock report, Vt mix, utilisation and IR drop |
| `make scan-shift` | scan flush through all 46 chains |
| `make xcheck`, `make xcheck-test` | the four-state check on the RTL, watching the control outputs, the banks' index pins, every bank macro enable and the 40 `scan_out` bits (0 until stitched), and the check failing on broken copies; both run in `make ci` |
| `make ci-depth`, `tests/depth/run_depths.sh`, `tests/parity/run.sh` | the repair cases, or every case (`DEPTH_TESTS` picks some), at event queue depths 8, 16 and 32, and the parity runs |
| `make signoff` | every level from its sources, sign-off of `cgn_bank` and `cgn_top` with `--record`, and the own scripts; it fails at the end if any of them failed |
