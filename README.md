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

The picture is drawn from the routed databases of the release run
(`release_3`) by `scripts/floorplan_picture.py`: the banks with their
orientation and SRAM outlines, the two log FIFO macros, the spine's
standard-cell density and the north and south pin bands.

**Both levels give SIGNOFF PASS, but the design is not signed off at all its
targets: the clock through both levels misses its insertion and skew
limits.** Release 1.0 is commit `fd61825`. One uninterrupted `make signoff`
of that commit in a fresh clone with an empty build folder (run `release_3`)
gave SIGNOFF PASS for `cgn_bank` with 28 checks and for `cgn_top` with 29,
with an empty pending list. The project's own flat timing across both levels
passes in both modes at SS and FF. The flat clock report does not: `clk`
reaches the banks' latest flops in 611.7 ps against 600 ps, and its skew is
112.8 ps against 100 ps, from the FIFO macros at 498.9 ps.

## Release 1.0

Release 1.0 is commit `fd61825`. Its run, `release_3`, cloned the repository
into an empty folder, linked `build/` to an empty folder and ran `make
signoff` once at the pinned thread counts (eight for the flow stages). It
built both levels from their sources to GDS and the hand-off views, signed
off the bank and then the top with `--record`, and ran the own scripts, the
scan flush and the four-state check, from 22:55 to 02:15 (no stage was
stopped, rerun or run by hand). The run record is `runs/release_3.rst`, the
figures are in `runs/signoff.csv`, and excerpts are in `runs/excerpts/`.

| level | verdict | passed | failed or open |
|---|---|---|---|
| `cgn_bank` | SIGNOFF PASS | 28 | none |
| `cgn_top` | SIGNOFF PASS | 29 | none |

`make signoff` ends with a failure status, because the own scripts' flat clock
report fails (see Open below). `.ci/run` passed (`make ci`, 12 min 43 s) in a
fresh clone of `4c847db` with an empty HOME; that commit differs from the
release only in documents, pictures and run records. Every stage gave the same cell counts and
slack as `release_2`, the earlier release build at `5340c11`, whose clone had
moved forward four times while it ran (`runs/release_2.rst`). The first
clean run, at `e48d7d2` before the closure work (`runs/release_1_0.rst`),
gave FAIL at both levels; its figures are in the last column but one of the
table below.

## Targets and measured results

Figures of the release run `release_3` and its sign-off, with the first clean
run's figure where it differs. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps uncertainty, hold at the fast corner, both on
extracted parasitics. Flat timing and the flat clock report are the project's
own scripts on both levels' netlists and SPEF as sign-off exported them, with
the port budgets at the registers that the top's sign-off chose.

| target | limit | measured | first clean run | state |
|---|---|---|---|---|
| inbound checks accepted per cycle (workload run) | 1.0 | 1.0 | 1.0 | met |
| verdict latency, port to port | at most 14 cycles | 12 | 12 | met |
| allocation latency, port to port | at most 16 cycles | 12 | 12 | met |
| latency spread across banks | 0 | 0 | 0 | met |
| bench runs passing, RTL | all | 16 of 16 top, 15 of 15 bank | 16, 15 | met |
| gatesim, synthesised and routed netlists | all | 24 of 24 items at each level | same | met |
| coverage, lines and branches | 90% | 99.6% and 99.3% top, 99.5% and 98.8% bank | passed | met |
| bank setup and hold slack | 0 | +15.5 ps, +6.8 ps | +27.7 ps, -1.1 ps | met |
| top setup slack | 0 | +1.6 ps | -118.3 ps | met |
| top hold slack | 0 | +5.6 ps at FF, +7.5 ps at SS, in both modes | -17.1 ps, -24.3 ps | met |
| flat setup and hold, both levels | 0 | setup +1.6 ps; hold +7.5 ps at SS and +4.7 ps at FF, shift +31.1 ps and +4.7 ps | -118.3 ps, -24.3 ps | met |
| clk insertion through both levels (flat) | 600 ps | 611.7 ps | 657.7 ps | open |
| clk skew through both levels (flat) | 100 ps | 112.8 ps (498.9 to 611.7 ps) | 171.3 ps | open |
| lite_clk insertion and skew (flat) | 600 ps, 100 ps | 596.8 ps, 5.2 ps | 598.4 ps, 37.2 ps | met |
| bank clock tree, mean insertion and skew | plan about 250 ps | 264.5 ps, 69.7 ps | 273 ps, 119 ps | met |
| clock pin slew | at most 60 ps | 33.8 ps bank, 56.8 ps top | 105 ps on 10 | met |
| port skew at port registers | 50 ps | 43.2 ps bank, 39.2 ps top | 53 ps | met |
| pin slew | at most 320 ps | no pin over at either level | 2 bank, 8 top pins over | met |
| static IR drop | 1.0% bank, 2.0% top | 0.73% bank, 0.94% top at 247.5 mW (bumps on a 40 um array) | 0.72%, 0.94% | met |
| DRC and LVS | clean | clean at both levels | 5,414 M4.W.3 markers at the top | met |
| router markers | none | none at either level | none | met |
| die area (locked goal) | 29,700 um2 bank, 157,200 um2 top | 29,263 um2, 155,163 um2 | same | met |
| bank utilisation, macros counted | 53% +- 3 points | 53.0% | 52.7% | met |
| SLVT share | at most 35% | 9.0% bank, 5.0% spine | 9.3%, 5.2% | met |
| SRAM macros | 38 | 38 | 38 | met |
| mutants, top draw | 85% of 30, 70% of 20 control | 90% (27 of 30), 95% (19 of 20) | 27, 19 | met |
| mutants, bank draw | 85% of 30, 70% of 20 control | 86.7% (26 of 30), 90% (18 of 20) | 26, 18 | met |
| scan chains | at most about 800 flops | 627 a bank chain, 472 spine, 105 lite_clk, plus a port flop at each end | 627, 469, 105 | met |
| scan flush through every chain, routed netlists | all | 46 of 46 (6 bank chains, 40 top chains) | 46 of 46 | met |
| four-state check, idle data 0 and X | no control output X | 13 of 13 outputs known in both runs | same | met |
| SIGNOFF PASS at both levels | required | PASS and PASS (`release_3`) | FAIL, FAIL | met |

## Size

The requirements estimate about 112,000 placed cells, 24,000 a bank and
16,000 for the spine. With `EVENT_QUEUE_DEPTH` at 32, the release run
measured:

| level | synthesis | placed, before the tree | after the tree and its hold repair | routed, final |
|---|---|---|---|---|
| `cgn_bank` (each) | 19,154 | 19,071 | 25,308 (5,064 hold buffers) | 25,606 (111 more at global route) |
| `cgn_top` (spine) | 22,490 | 25,297 | 30,331 (2,498 hold buffers) | 33,353 (57 more at global route, 199 after routing) |
| total | 99,106 | 101,581 | 131,563 | 135,777 |

Before the tree the bank is below its estimate and the spine above it: the
32-entry completion buffer alone is about 6,500 cells, and the spine carries
the log packer and writer with their 512-bit beats. The total placed before
the tree, 101,581, is 9% under the estimate. Nothing was padded or cut. The
tree and the hold repair add the rest. In the bank most hold buffers sit on
scan steps under one leaf, which have about 16 ps of hold slack against the
25 ps margin; the chains are already in clock-arrival order
(`flow/common/restitch.py`), which took the first pass's 8,000 to 3,533 at a
20 ps margin.

## Closed and open

Closed, each with its run record in `runs/`:

* Sign-off of both levels. `release_3` gave SIGNOFF PASS for `cgn_bank`
  (28 checks) and SIGNOFF PASS (29 checks) for `cgn_top`, from one
  uninterrupted build of a clean checkout, with an empty pending list.
* Top setup and hold, by a repair stage after routing
  (`flow/common/eco.tcl`, `top_eco_2`). Setup paths take SLVT cells, which
  share the LVT cells' footprints and pins, so no cell moves: 19 swaps took
  `top_route_7` from -33.0 to +8.9 ps at sign-off. Hold buffers go in among
  locked cells in both modes, and every signal net is routed again on the
  guides it already has; a new global route had cost 54 ps of setup
  (`top_eco_1`), and routing only the changed nets around the kept wires
  drove the router to 643,000 violations. Hold then passed at every corner
  (+4.3 ps on `top_route_7`).
* Clock pin slew at the top. The same stage takes leaf drivers over 64 ps at
  SS to SLVT and cuts their nets until no flop lies more than 50 um from its
  driver. The tree stage's single cut had left two `u_registers.response_data`
  flops 116 um from theirs (78.6 ps at TT); the release reads at most
  56.8 ps at TT.
* Flow scripts. Placement, its repair, the tree and global route are one
  script each in `flow/common`, with each level's settings and own steps in
  its `settings.tcl`; routing, the repair after routing, the finish and the
  tree balance were already shared. Rerun stage by stage from the previous
  build's inputs at the pinned thread counts, both levels gave identical
  figures, reports and databases (`flow_merge_1`). Two clean builds of one
  flow (`release_2` and `release_3`) gave the same cell counts and slack at
  every stage. The top's placement mirroring varies from run to run in the
  installed OpenROAD and has given two outcomes, 33,150 or 33,154 cells at
  global route, which route to different clock trees (`top_eco_3`).
* Flat timing's port budgets. The flat run placed the port budgets at the
  register nearest the mean arrival of the flat netlist, which the banks'
  15,000 registers move, and read -25.4 ps of hold at FF on 166 data inputs.
  It now takes the registers that the top's sign-off chose, from its
  effective SDC, and reads what the top's sign-off reads (`flat_budgets_1`).
* Earlier closures stand: the bank's SRAM clock buffers and hold margin
  (`bank_route_7`), the top's DRC (M4.W.3 via landings on the SRAM supply
  bars, `bank_route_8`), the subtree balance of both trees
  (`flow/common/clock_balance.tcl`), the register port's capture registers
  (`register_capture_1`), port skew and pin slew at the top, the static drop
  (0.73% bank, 0.94% top with bumps on a 40 um array), the scan ports in the
  functional mode, the hold-buffer cause (chains restitched on the tree), the
  four-state check, the log clear record behind a stalled log, the parity,
  queue-depth and reset runs, and the hand-off views.

Open:

* `clk` through both levels: insertion 611.7 ps against 600 ps and skew
  112.8 ps against 100 ps (flat clock report of `release_3`). All 817 sinks
  over 600 ps are bank flops, the latest a bank's `u_hairpin_lane` stage 8
  registers at the bank pin's 309 ps plus the bank's own latest latency of
  286 ps under the late derate. The spine's latest flop is at 594.7 ps, and
  the earliest sinks are the log FIFO macros at 498.9 ps. The banks' sinks
  span 84 ps and the spine's 96 ps, so both must fit one 100 ps window that
  ends below 600 ps. Four attempts each moved one part: our own trunk to a
  central tap (`top_route_5`, overflowed global route on the current grid),
  the subtree balance of both trees (`top_route_7`, 615.1 ps and 99.9 ps),
  SLVT on the bank pins' branch after routing (`top_eco_2`), and SLVT on the
  bank branch with a delay buffer ahead of each FIFO macro (`top_eco_3`, a
  clean build of its own). The last moved the bank pins 15 ps earlier and the
  FIFO macros 9 to 14 ps later, but in that build the placement mirroring
  gave its other outcome and the detailed route put the spine's latest flop
  at 609.3 ps, where no change to the banks or the FIFO macros helps, and its
  hold at SS missed by 0.01 ps. What limits it is that the tree stage
  balances on estimated wires, and that the routed spine tree differs by
  14.6 ps between the two placement outcomes of one commit. The next step is
  a clock stage of its own after routing that measures each build's
  arrivals, changes the tree, routes and extracts before the timing repair.
* Weaknesses: `fullload` fails its steady-ready rule at event queue depth 8
  (the depth runner, not the bench list); the inbound pipe's lookup index is
  not gated by its valid, so the banks' SRAM enables follow idle data (X in
  the four-state check, though no control output); by a count from the RTL (not
  simulated) one bank takes about 0.7 allocations a cycle on a long stream
  into it, against the plan's one; the clear record waits for the banks to
  drain, so after a formula change the ports stay closed until a stalled log
  drains; at the global route stage the port budgets' reference register is
  chosen before parasitics are estimated, so it is not the one that sign-off
  takes. The repair after routing routes every signal net again (18 minutes
  at the top) because the router does not reroute a few nets around kept
  wires; after it swapped clock drivers, the timer's incremental update once
  read -1,135.7 ps of setup that a full update did not, so the stage updates
  fully there. A clock net that the repair changes loses its parasitics until
  the stage routes again, so the repair times it as a bare pin (the FIFO
  macros read 25 to 38 ps early in `top_eco_3`); the clock cuts of the slew
  step are timed that way. The two levels' `settings.tcl` repeat the code that places a
  clock buffer beside an SRAM's clock pin.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and the clock gate behind wrappers, and one kit AND2 cell in the log writer |
| `macros/` | behavioural models of the three SRAM macros |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | self-checking top-level testbench, case generator and generated cases, parity and queue-depth runners, four-state check, scan flush, floorplan check test |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid and views by level; placement, clock tree, global route, routing, repair after routing and finish in `flow/common` for both levels, with each level's `settings.tcl` |
| `scripts/` | the project's own checks (floorplan and scan targets, scan flush, four-state check, flat timing, clock report, Vt mix, utilisation, IR drop), feed points, hand-off manifest and the pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, floorplan note, integration notes, partition budgets, design review, verification |
| `runs/` | run table `runs.csv`, sign-off record `signoff.csv`, a record of each run that decided something, and report excerpts |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Python 3 with pytest runs the model's tests.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the bench with its mutants through `signoff`, the
bank flow through placement with early sign-off of both levels, and the
floorplan and scan check with its failing-input test. Stages are rebuilt when
the content of an input changes. `make bank-finish` and `make finish-top` run
each level to GDS, `make own-checks` runs the project's own sign-off scripts,
`make scan-shift` and `make xcheck` the scan flush and four-state checks,
`tests/parity/run.sh` the parity runs and `tests/depth/run_depths.sh` the
bench at event queue depths 8, 16 and 32. `make handoff` builds the hand-off
views of both levels (GDS, netlist with scan, SPEF for each corner, SDC for
both modes, LEF and Liberty at three corners) with a manifest in
`build/handoff`, and `make signoff` rebuilds every level from its sources,
runs the whole sign-off of both with `--record` and the own scripts, and
fails at the end if any of them failed.
