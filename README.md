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

The picture is drawn from the routed databases of the release build
`release_19` (the top after its ECO) by `scripts/floorplan_picture.py`: the banks with their
orientation and SRAM outlines, the two log FIFO macros, the spine's
standard-cell density and the north and south pin bands.

**The current release is release 1.5, commit `29a4871` (run `release_19`),**
release 1.4.1 with one functional ECO on its routed top: each bank's
lookup index pins are zero unless its lookup is launched. The ECO is a script
on release 1.4.1's final top database and patches in `eco/` to a copy of the
RTL, so `make` still builds release 1.4.1's databases, and `release_19`
rebuilt them byte for byte. One uninterrupted `make signoff` of a clean
checkout gave SIGNOFF PASS for `cgn_bank`, `cgn_top` and the ECO'd top
`cgn_top_eco1`, the lock check, the `[frozen]` table and equivalence against
the patched RTL included. The run's own scripts did not all pass, so release
1.5 is not signed off in full. Flat timing in both modes, the flat clock
report, utilisation, the scan flush (46 of 46) and the four-state check of the
control outputs passed. Vt mix and IR drop could not run on the ECO'd top,
because the release's Makefile handed them an empty top folder (fixed since;
both passed when run by hand on `release_19`'s databases). The four-state
check's new copy, which also watches the banks' SRAM enables, reads X on the
mapping macros' enables from a register in the bank that has no reset
(`held_row`), which this release does not change; it stands in the pending
list. `make signoff` ended with an error on these. Release 1.4.1 (commit `44ab83a`, run `release_18`) is the last release
with every target met. Releases 1.4 (commit `bc18933`, run `release_16`), 1.3 (commit
`c30a745`, run `release_12`), 1.2 (commit `6a24849`, run `release_6`), 1.1
(commit `fc9d9ec`, run `release_5`) and 1.0 (commit `fd61825`, run
`release_3`) stay buildable from their commits. Release 1.0 was signed off
at both levels but missed the clock targets through both levels (611.7 ps
and 112.8 ps), and its bench is older than the locked one, so a rebuild of
`fd61825` beside the locked files fails the lock item.

The pictures are drawn from `release_19`'s routed databases, the top's after the ECO.

## Release 1.0

Release 1.0 is commit `fd61825`. Its run, `release_3`, cloned the repository
into an empty folder, linked `build/` to an empty folder and ran `make
signoff` once at the pinned thread counts (eight for the flow stages). It
built both levels from their sources to GDS and the hand-off views, signed
off the bank and then the top with `--record`, and ran the own scripts, the
scan flush and the four-state check, from 22:55 to 02:15 (no stage was
stopped, rerun or run by hand). The run record is `runs/release_3.rst`, and
excerpts are in `runs/excerpts/`. It gave SIGNOFF PASS for `cgn_bank` (28
checks) and for `cgn_top` (29 checks), with an empty pending list, and `make
signoff` ended with a failure status because the flat clock report failed.
Its testbench is older than the locked testbench and cases that later
releases carry, so a rebuild of `fd61825` beside those locked files fails
sign-off's lock item.

## Release 1.1

Release 1.1 is commit `fc9d9ec`. Its run, `release_5`, cloned the
repository into an empty folder beside the locked project files, linked
`build/` to an empty folder and ran `make signoff` once at the pinned thread
counts, from 12:29 to 15:30. It built both levels from their sources to GDS
and the hand-off views, signed off the bank and then the top with
`--record`, and ran the own scripts, the scan flush and the four-state
check. Nothing was stopped, rerun or run by hand, and `make signoff` ended
with status 0. The run record is `runs/release_5.rst`, and excerpts are in
`runs/excerpts/`.

| level | verdict | passed | not applicable |
|---|---|---|---|
| `cgn_bank` | SIGNOFF PASS | 28, the lock check included | frozen, antenna, rebuilt, levels, faults, record |
| `cgn_top` | SIGNOFF PASS | 29, the lock check included | frozen, antenna, rebuilt, faults, record |

The pending list is empty. Own scripts: flat timing 6 of 6, the flat clock
report 4 of 4, Vt mix, utilisation and IR drop pass (`own-checks: 5 passed,
0 failed`), the scan flush 46 of 46 chains and the four-state check 2 of 2
runs. `.ci/run` passed (`make ci`, 4 of 4) in fresh clones of `77c8157`
(12 min 37 s) and `1945764` (8 min 55 s) with an empty HOME; the commits
after `fc9d9ec` change only the top's repair after routing (not run by
`make ci`) and documents.

The build before it, `release_4` (commit `a2785fd`), gave the bank SIGNOFF
PASS and the top SIGNOFF FAIL on three items: setup -1.2 ps at SS, hold
-1.5 ps at FF and 8 clock pins at 73.9 ps of slew at TT, with the flat `clk`
skew at 110.0 ps. Release 1.1 closed them in the repair after routing
(`top_eco_4`) and the clock balance after routing (`top_clock_2`). Its run
record is `runs/release_4.rst`.

## Release 1.2

Release 1.2 is commit `6a24849`. Its run, `release_6`, cloned the
repository into an empty folder beside the locked project files, linked
`build/` to an empty folder and ran `make signoff` once at the pinned thread
counts, from 15:56 to 18:22, with other builds running beside it. Nothing
was stopped, rerun or run by hand, and `make signoff` ended with status 0.
The run record is `runs/release_6.rst`, and excerpts are in
`runs/excerpts/`.

| level | verdict | passed | not applicable |
|---|---|---|---|
| `cgn_bank` | SIGNOFF PASS | 28, the lock check included | frozen, antenna, rebuilt, levels, faults, record |
| `cgn_top` | SIGNOFF PASS | 29, the lock check included | frozen, antenna, rebuilt, faults, record |

The pending list is empty. Own scripts: `own-checks: 5 passed, 0 failed`,
the scan flush 46 of 46 chains and the four-state check 2 of 2 runs.
`.ci/run` passed (`make ci`, 4 of 4) in a fresh clone of `3baaf98`, which
has the release's flow, with an empty HOME (13 min 46 s). Against release 1.1 it changes two things in the top's flow. The placement
repair and the tree stage mirror cells for wire length in a fixed order
(`flow/common/mirror.tcl`, `top_place_6`), so the top no longer takes one of
two placement outcomes at random. The repair after routing halves a clock
leaf that its wire holds over the slew target onto a twin of its driver, at
a target of 56 ps at SS (`top_eco_4`), which took the worst clock pin from
58.0 to 55.7 ps at TT.

## Release 1.3

Release 1.3 is commit `c30a745`. Its run, `release_12`, cloned the
repository into an empty folder beside the locked project files, linked
`build/` to an empty folder and ran `make signoff` once at the pinned thread
counts, from 23:26 to 03:11, with other builds running beside it for its first
hour. Nothing was stopped, rerun or run by hand, and `make signoff` ended
with status 0. The run record is `runs/release_12.rst`, and excerpts are in
`runs/excerpts/`.

| level | verdict | passed | not applicable |
|---|---|---|---|
| `cgn_bank` | SIGNOFF PASS | 28, the lock check included | frozen, antenna, rebuilt, levels, faults, record |
| `cgn_top` | SIGNOFF PASS | 29, the lock check included | frozen, antenna, rebuilt, faults, record |

The pending list is empty. Own scripts: `own-checks: 5 passed, 0 failed`,
the scan flush 46 of 46 chains and the four-state check 2 of 2 runs.
`.ci/run` passed (`make ci`, 4 of 4) in a fresh clone of `7d6a0b1`, which
has the release's flow, with an empty HOME (11 min 11 s). Against release
1.2 it changes the following:

* The bank's SRAMs are on clock trunks of their own from the bank's clock
  port (`bank_tree_1`). The bank's clock skew at its sign-off went from
  69.7 to 41.0 ps, at 261.6 ps of mean insertion against 264.5 ps.
* `lite_clk` comes from a trunk of BUFx16f to a tap beside `clk`'s and along
  the spine's tree, in place of the tree builder's tree and 15 BUFx4 at its
  pin. Its registers sit 38.4 ps after `clk`'s mean at SS at sign-off
  (27.1 ps before the read data gate's delay for `rst_n`), inside the window
  of about 10 to 50 ps that the crossings allow, and the repair after
  routing trims that lag on extracted wires (`top_clock_5`).
* The top places the FIFO macros 70 ps ahead of the banks' late edge where
  the banks' window is too narrow for its early edge to give that lead.
* Where the top's incremental global route after its repair stops on
  overflow, every net is routed again at the adjustment that the router
  proposes (0.22 for 0.25).
* In the repair after routing, a clock gate whose enable misses setup and
  whose registers span too much for a delay takes its SLVT twin.
* `make signoff` collects the hand-off again after sign-off, so that its
  manifest sets sign-off's slack beside the written SDC's.

## Release 1.4

Release 1.4 is commit `bc18933`. Its run, `release_16`, cloned the
repository into an empty folder beside the locked project files, linked
`build/` to an empty folder and ran `make signoff` once at the pinned thread
counts, from 09:31 to 12:26, with bank trials beside it. Nothing was
stopped, rerun or run by hand, and `make signoff` ended with status 0
(`runs/release_16.rst`, excerpts in `runs/excerpts/`).

| level | verdict | passed | not applicable |
|---|---|---|---|
| `cgn_bank` | SIGNOFF PASS | 28, the lock check included | frozen, antenna, rebuilt, levels, faults, record |
| `cgn_top` | SIGNOFF PASS | 29, the lock check included | frozen, antenna, rebuilt, faults, record |

The pending list is empty. Own scripts: `own-checks: 5 passed, 0 failed`,
the scan flush 46 of 46 chains (with the SLVT clock gate model and the delay
cells) and the four-state check 2 of 2 runs. `.ci/run` passed (`make ci`, 4 of 4)
in a fresh clone of `5f82644`, which has the release's flow, with an empty
HOME. The bank's databases are
`release_15`'s byte for byte, and the top's are `release_15`'s to routing
and `top_hold_4`'s from the repair after routing on.

The candidate before it, `release_15` (commit `2200890`), gave SIGNOFF PASS
at both levels, but its flat `clk` skew read 102.7 ps against 100 ps, so it
is not a release: the repair after routing had cut a `share_clk` leaf with a
twin beside the driver and a buffer at the one far flop, which put
`u_registers.share_shift[0]` 26 ps after every other sink. Commit `6a9c805`
puts the twin at the far group instead (`top_hold_4`).

Release 1.4 met the job's cost targets against release 1.3 (hold buffers
counted by query, `hold_census_1` and `hold_census_2`; power at sign-off's
workload activity):

| figure | limit | release 1.3 (`release_12`) | candidate (`release_15`) | release 1.4 (`release_16`) |
|---|---|---|---|---|
| hold buffers, bank (each) | at most 2,477 | 4,955 (BUFx2) | 627 (533 HB4xp67, 94 BUFx2) | same as `release_15` |
| hold buffers, spine | at most 2,696 | 5,393 (BUFx2) | 1,865 (HB4xp67) | 1,862 |
| hold buffers, chip | | 25,213 | 4,373 | 4,370 |
| bank cells, cell area, utilisation | area below 3,615.2 um2, 53% +- 3 | 25,391, 3,615.2 um2, 53.0% | 21,059, 3,314.3 um2, 51.9% | same as `release_15` |
| top cells, cell area | area below 5,432.2 um2 | 32,900, 5,432.2 um2 | 29,350, 5,225.9 um2 | 29,342, 5,225.1 um2 |
| sign-off power, bank | below 55.8 mW | 55.8 mW | 55.64 mW | 55.64 mW |
| sign-off power, top (clock) | below 248.1 mW | 248.1 mW (4.65 mW) | 247.01 mW (4.60 mW) | 247.00 mW (4.59 mW) |
| bank setup, hold at FF | 0 | +15.2 ps, +6.2 ps | +15.4 ps, +7.5 ps | same as `release_15` |
| top setup, hold at FF (both modes), hold at SS | 0 | +6.6, +3.4, +26.6 ps | +5.9, +3.1, +20.0 ps | +7.8, +7.1, +23.0 ps |
| flat setup SS, hold SS and FF | 0 | +6.6, +26.6, +3.4 ps | +5.9, +20.0, +3.1 ps | +7.8, +23.0, +4.7 ps |
| flat shift hold SS and FF | 0 | +38.4, +4.3 ps | +33.1, +6.8 ps | +33.7, +4.7 ps |
| flat `clk` insertion and skew | 600 ps, 100 ps | 545.2 ps, 94.2 ps | 576.2 ps, 102.7 ps (fail) | 549.1 ps, 74.9 ps |
| flat `lite_clk` insertion and skew | 600 ps, 100 ps | 568.0 ps, 35.0 ps | 551.6 ps, 4.3 ps | 549.5 ps, 4.5 ps |
| bank clock skew, insertion | plan about 250 ps | 41.0 ps, 261.6 ps | 41.7 ps, 257.4 ps | same as `release_15` |
| port skew, bank and top | 50 ps | 23.3 ps, 37.1 ps | 19.9 ps, 34.3 ps | 19.9 ps, 35.0 ps |
| clock pin slew, bank and top | 60 ps | 43.3 ps, 52.1 ps | 35.6 ps, 53.3 ps | 35.6 ps, 51.5 ps |
| static IR drop, bank and top | 1.0%, 2.0% | 0.73%, 1.10% | 0.73%, 0.98% | 0.73%, 0.98% |

Figures worse than release 1.3's in release 1.4, with their causes:

* Top and flat hold at SS (+23.0 against +26.6 ps) and flat shift hold at
  SS (+33.7 against +38.4 ps): the hold repair works to smaller margins. At
  FF, where hold binds, all three are better than release 1.3's.
* Flat `clk` insertion (549.1 against 545.2 ps), inside its 600 ps: the
  latest sink moved with the repair's leaf twins and clock drivers; not
  traced further.
* Bank clock skew (41.7 against 41.0 ps): within the noise of a different
  placement of the repairs' cells. Not traced further.

## Release 1.4.1

Release 1.4.1 is commit `44ab83a`. Its run, `release_18`, cloned the
repository into an empty folder beside the locked project files, linked
`build/` to an empty folder and ran `make signoff` once at the pinned thread
counts, from 18:00 to 20:18, with trials beside it. Nothing was stopped,
rerun or run by hand, and `make signoff` ended with status 0
(`runs/release_18.rst`, excerpts in `runs/excerpts/`).

| level | verdict | passed | not applicable |
|---|---|---|---|
| `cgn_bank` | SIGNOFF PASS | 28, the lock check included | frozen, antenna, rebuilt, levels, faults, record |
| `cgn_top` | SIGNOFF PASS | 29, the lock check included | frozen, antenna, rebuilt, faults, record |

The pending list is empty. Own scripts: `own-checks: 5 passed, 0 failed`, the scan flush 46 of 46 chains and
the four-state check 2 of 2 runs. `.ci/run` passed (`make ci`, 4 of 4) in a
fresh clone of `dd9a934`, which has the release's flow, with an empty HOME.

Against release 1.4 the flow changes only in the repair after routing
(`flow/common/eco.tcl`, `flow/cgn_top/top.mk`):

* The top routes again only the nets that the repair changed: new nets, nets
  whose pins changed and every net of a new or moved cell. The kept wires are
  copied from the routed database, since extraction rewrites them, and where
  the router stops or ends with violations the nets that it names lose their
  wires and it runs again (`top_eco_6`, `top_eco_7`). In `release_18` it
  routed 380 of 30,199 nets with no violation. The bank still routes every
  signal net again, so that its databases and views stay release 1.4's and
  the top's stages up to routing repeat with them (`bank_eco_1` ran the
  changed-nets route on a bank cleanly as well).
* Data pins are held to 280 ps of slew at the top, 12% under sign-off's
  320 ps, which reads them about 6% slower than the stage's own
  extraction. A net over it gets a twin of its buffer driver at the centre
  of its far half of loads (`release_17`). No net of `release_18` was over
  it.

The bank's databases and views are `release_16`'s byte for byte, and so are
the top's databases up to routing. From the repair on, the top's databases
are `top_eco_7`'s.

| figure | limit | release 1.3 (`release_12`) | release 1.4 (`release_16`) | release 1.4.1 (`release_18`) |
|---|---|---|---|---|
| top setup at SS | 0 | +6.6 ps | +7.8 ps | +9.7 ps |
| top hold at FF (both modes), at SS | 0 | +3.4 ps, +26.6 ps | +7.1 ps, +23.0 ps | +5.5 ps, +19.5 ps |
| flat setup SS, hold SS and FF | 0 | +6.6, +26.6, +3.4 ps | +7.8, +23.0, +4.7 ps | +9.7, +19.5, +5.5 ps |
| flat shift hold SS and FF | 0 | +38.4, +4.3 ps | +33.7, +4.7 ps | +34.0, +6.9 ps |
| flat `clk` insertion and skew | 600 ps, 100 ps | 545.2 ps, 94.2 ps | 549.1 ps, 74.9 ps | 549.6 ps, 76.0 ps |
| flat `lite_clk` insertion and skew | 600 ps, 100 ps | 568.0 ps, 35.0 ps | 549.5 ps, 4.5 ps | 551.0 ps, 4.7 ps |
| top clock skew, port skew | port skew 50 ps | 78.4 ps, 37.1 ps | 65.3 ps, 35.0 ps | 65.8 ps, 33.9 ps |
| top clock pin slew | 60 ps | 52.1 ps | 51.5 ps | 50.5 ps |
| top cells, cell area | area below 5,432.2 um2 | 32,900, 5,432.2 um2 | 29,342, 5,225.1 um2 | same |
| sign-off power, top (clock) | below 248.1 mW | 248.1 mW (4.65 mW) | 247.00 mW (4.59 mW) | 247.00 mW (4.59 mW) |
| static IR drop, top | 2.0% | 1.10% | 0.98% | 0.98% |
| repair after routing, detailed route | | all nets | all nets, 16:54 | 380 nets, 5:18 |
| hold buffers, bank, spine, chip | | 4,955, 5,393, 25,213 | 627, 1,862, 4,370 | same |

Figures worse than release 1.4's, with their causes:

* Top hold at FF (+5.5 against +7.1 ps) and at SS (+19.5 against
  +23.0 ps): the unchanged nets keep the routed database's wires, which the
  repair timed, where release 1.4's full reroute moved every net and happened
  to end 1.6 ps better at FF. At FF the top stays above release 1.3's
  +3.4 ps. At SS it is under release 1.3's +26.6 ps, as release 1.4's was,
  since both repair hold to smaller margins.
* Flat hold at SS (+19.5 against +23.0 ps), for the same reason. Flat hold
  at FF is better (+5.5 against +4.7 ps in functional mode, +6.9 against
  +4.7 ps in shift mode).
* Flat `clk` insertion and skew (549.6 and 76.0 ps against 549.1 and
  74.9 ps) and `lite_clk` (551.0 and 4.7 ps against 549.5 and 4.5 ps), inside
  their 600 and 100 ps. The only difference from release 1.4's build is that
  the clock nets that the repair changed are routed among kept wires instead
  of rerouted ones. Not traced further.

The candidate before it, `release_17` (commit `34fdba6`), also carried the
bank's earlier SRAM clock (`bank_sram_2`). Its bank passed sign-off with 544
hold cells, but its top failed sign-off on 18 pins of one net at 329.9 ps
against 320 ps, and its flat `clk` skew read 120.5 ps: its routed trunk came
42 ps faster than `release_16`'s and the `share_clk` twin left two registers
24 ps after every other sink (`runs/release_17.rst`). The data pin slew
target came from it, and the SRAM target went back out of the flow
(floorplan note).

## Release 1.5

Release 1.5 is commit `29a4871`. Its run, `release_19`, cloned the
repository into an empty folder beside the locked project files, linked
`build/` to an empty folder and ran `make signoff` once at the pinned thread
counts, from 22:37 to 01:15, with CI and records written beside it. Nothing was stopped
or rerun, and `make signoff` ended with an error (`runs/release_19.rst`,
excerpts in `runs/excerpts/`). The bank's and release 1.4.1's top databases
came out as `release_18`'s byte for byte (the bank's GDS differs in its
header). Own scripts on the ECO'd top: flat timing and the flat clock
report passed, and so did utilisation and the bank's half of Vt mix; Vt mix
and IR drop of the top failed because the run's Makefile set the top folder
with `:=` before the ECO's makefile defined it, so the scripts were given
`/3_place.odb` and `/6_final.odb`. Both passed by hand on `release_19`'s
ECO'd top with the folder given (SLVT 5.5% of 29,398 cells; static IR drop
1.20% on VDD and 1.10% on VSS against the top's 2.0% share,
`runs/excerpts/release_19_by_hand.txt`). The scan flush passed 46 of 46, the released four-state check 2 of
2 runs, and its new copy 0 of 2 (pending). `.ci/run` passed (`make ci`, 4 of
4) in a fresh clone of `29a4871` with an empty HOME in about 10 minutes.

| level | verdict | passed | not applicable |
|---|---|---|---|
| `cgn_bank` | SIGNOFF PASS | 28, the lock check included | frozen, antenna, rebuilt, levels, faults, record |
| `cgn_top` (release 1.4.1's top) | SIGNOFF PASS | 29, the lock check included | frozen, antenna, rebuilt, faults, record |
| `cgn_top_eco1` (the ECO'd top) | SIGNOFF PASS | 30, the lock, frozen, equivalence and goals checks included | antenna, rebuilt, faults, record |

The change is the ECO note's (`doc/eco.rst`, reviewed as findings AL to AU
of the design review). Synthesis had merged the four links' index registers
into one set of 13 flops, so the gate follows that register, with the link's
own valid register as its enable: each bank sees at every clock edge what a
gated register would hold, and the clock tree is not touched. The ECO stage
(`flow/cgn_top/eco1.tcl`, `make eco1`) reads release 1.4.1's final top,
adds 52 AND2x2 gates beside the last driver that each bank pin shares with
another bank and one BUFx2 enable buffer a bank, each in the place of the
fill cells of its width nearest its target, checks the new paths, routes
again only the 85 nets whose pins changed and writes the database, DEF,
netlist and SPEF. It took 7:53 (`ECO1_TIME 473 s`), with no router
violation. GDS, views and the hand-off follow from it, and the manifest
names it. The RTL patch is `eco/lookup_index_gate.patch`; the assertion
that each bank's index pins are zero while its valid is low is in
`eco/lookup_index_check.patch`, since sign-off's bench may not reach inside
the design, and every bench run evaluates it. The ECO's database repeated the
trial `lookup_gate_1` byte for byte.

| figure | target | release 1.4.1 (`release_18`) | release 1.5 (`release_19`) |
|---|---|---|---|
| start cells moved, removed, resized (frozen check) | none | | 0, 0, 0 |
| cells added | at most 112 (twice the planned 56) | | 56 |
| clock tree | unchanged | | unchanged (frozen `clock_tree`) |
| nets routed again (ECO stage, sign-off's count) | only the changed | | 85, 91 |
| ECO stage run time | minutes | | 7:53 |
| sign-off power at the workload | below 246.996 mW | 246.996 mW | 246.990 mW |
| index pin toggles a cycle, mean of 52 bits | | 0.446 | 0.129 (0.122 to 0.143 by bank) |
| top setup at SS, hold at FF | 0 | +9.7 ps, +5.5 ps | +9.3 ps, +5.4 ps |
| flat setup SS, hold SS and FF | 0 | +9.7, +19.5, +5.5 ps | +9.3, +20.6, +5.4 ps |
| flat shift hold SS and FF | 0 | +34.0, +6.9 ps | +34.0, +6.9 ps |
| flat `clk` insertion and skew | 600 ps, 100 ps | 549.6 ps, 76.0 ps | 550.9 ps, 76.0 ps |
| flat `lite_clk` insertion and skew | 600 ps, 100 ps | 551.0 ps, 4.7 ps | 551.0 ps, 4.7 ps |
| scan flush, ECO'd netlist | 46 of 46 | 46 of 46 | 46 of 46 |
| four-state check, control outputs | 13 of 13 in both runs | met | 13 of 13 in both runs |
| four-state copy, bank index pins and SRAM enables | known in both runs | not watched | index pins known, mapping macros' enables X (pending) |

The index pins' toggle rates come from sign-off's activity of the workload
run on the final netlists. Figures worse than release 1.4.1's, with their
causes:

* Top and flat setup (+9.3 against +9.7 ps) on the path from `log_wready`
  into the enable of `u_log.u_writer.u_data_gate`, which the ECO does not
  touch, and hold at FF (+5.4 against +5.5 ps). The new wire
  `eco1_u_bank3_lookup_index_4` runs beside the clock trunk net
  `clkbuf_trunk_1_net` and adds 0.54 fF of coupling, so every `clk` sink
  arrives 1.2 to 1.3 ps later. The skew does not change, but a port path's
  budget and its capture clock move apart by a few tenths of a picosecond.
* Flat `clk` insertion (550.9 against 549.6 ps), for the same reason.
* The power falls by 0.006 mW only. The spine's index register and its
  buffer tree up to the gates toggle as before, the 56 new cells take
  0.025 mW, and each bank counts with its own run's power, which does not
  see its quieter pins.

## Targets and measured results

Figures of the release runs `release_3` (release 1.0), `release_5`
(release 1.1), `release_6` (release 1.2), `release_12` (release 1.3) and
`release_16` (release 1.4) and `release_18` (release 1.4.1), each from its sign-off and own scripts. "Same" repeats the figure of the column before it. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, hold at the
fast corner, both on extracted parasitics. Flat timing and the flat clock
report are the project's own scripts on both levels' netlists and SPEF as
sign-off exported them, with the port budgets at the registers that the
top's sign-off chose. The state column is that of `release_18`. Release 1.5
(`release_19`) changes only the top by its ECO, and its figures and the ECO's
own targets are in the section on release 1.5 above.

| target | limit | release 1.0 (`release_3`) | release 1.1 (`release_5`) | release 1.2 (`release_6`) | release 1.3 (`release_12`) | release 1.4 (`release_16`) | release 1.4.1 (`release_18`) | state |
|---|---|---|---|---|---|---|---|---|
| inbound checks accepted per cycle (workload run) | 1.0 | 1.0 | 1.0 | 1.0 | same | same | same | met |
| verdict latency, port to port | at most 14 cycles | 12 | 12 | same | same | same | same | met |
| allocation latency, port to port | at most 16 cycles | 12 | 12 | same | same | same | same | met |
| latency spread across banks | 0 | 0 | 0 | same | same | same | same | met |
| allocations a cycle into one bank, distinct rows (`alloc`) | one every two cycles | not measured | 0.50 | same | same | same | same | met |
| one subscriber's back-to-back allocations (`alloc`) | one a cycle while credits last | not measured | 10 one a cycle, then 0.61 | same | same | same | same | met |
| bench runs passing, RTL | all | 16 of 16 top, 15 of 15 bank | same | same | same | same | same | met |
| gatesim, synthesised and routed netlists | all | 24 of 24 items at each level | 24 of 24 items at each level | same | same | same | same | met |
| coverage, lines and branches | 90% | 99.6% and 99.3% top, 99.5% and 98.8% bank | same | same | same | same | same | met |
| bank setup and hold slack | 0 | +15.5 ps, +6.8 ps | same | same | +15.2 ps, +6.2 ps | +15.4 ps, +7.5 ps | same | met |
| top setup slack | 0 | +1.6 ps | +6.9 ps | +9.4 ps | +6.6 ps | +7.8 ps | +9.7 ps | met |
| top hold slack | 0 | +5.6 ps at FF, +7.5 ps at SS | +5.5 ps at FF (both modes), +17.3 ps at SS | +4.3 ps at FF (both modes), +17.1 ps at SS | +3.4 ps at FF (both modes), +26.6 ps at SS | +7.1 ps at FF (both modes), +23.0 ps at SS | +5.5 ps at FF (both modes), +19.5 ps at SS | met |
| flat setup and hold, both levels | 0 | setup +1.6 ps; hold +7.5 ps SS, +4.7 ps FF | setup +6.9 ps; hold +17.3 ps SS, +5.5 ps FF; shift hold +38.7 ps SS, +7.3 ps FF | setup +9.4 ps; hold +17.1 ps SS, +4.3 ps FF; shift hold +36.1 ps SS, +7.9 ps FF | setup +6.6 ps; hold +26.6 ps SS, +3.4 ps FF; shift hold +38.4 ps SS, +4.3 ps FF | setup +7.8 ps; hold +23.0 ps SS, +4.7 ps FF; shift hold +33.7 ps SS, +4.7 ps FF | setup +9.7 ps; hold +19.5 ps SS, +5.5 ps FF; shift hold +34.0 ps SS, +6.9 ps FF | met |
| clk insertion through both levels (flat) | 600 ps | 611.7 ps | 569.3 ps | 567.9 ps | 545.2 ps | 549.1 ps | 549.6 ps | met |
| clk skew through both levels (flat) | 100 ps | 112.8 ps (498.9 to 611.7 ps) | 96.0 ps (473.3 to 569.3 ps) | 95.5 ps (472.4 to 567.9 ps) | 94.2 ps (451.0 to 545.2 ps) | 74.9 ps (474.2 to 549.1 ps) | 76.0 ps (473.6 to 549.6 ps) | met |
| lite_clk insertion and skew (flat) | 600 ps, 100 ps | 596.8 ps, 5.2 ps | 570.2 ps, 45.3 ps | 568.7 ps, 45.2 ps | 568.0 ps, 35.0 ps | 549.5 ps, 4.5 ps | 551.0 ps, 4.7 ps | met |
| bank clock tree, mean insertion and skew | plan about 250 ps | 264.5 ps, 69.7 ps | same | same | 261.6 ps, 41.0 ps | 257.4 ps, 41.7 ps | same | met |
| clock pin slew | at most 60 ps | 33.8 ps bank, 56.8 ps top | 33.8 ps bank, 58.0 ps top | 33.8 ps bank, 55.7 ps top | 43.3 ps bank, 52.1 ps top | 35.6 ps bank, 51.5 ps top | 35.6 ps bank, 50.5 ps top | met |
| port skew at port registers | 50 ps | 43.2 ps bank, 39.2 ps top | 43.2 ps bank, 30.9 ps top | 43.2 ps bank, 36.3 ps top | 23.3 ps bank, 37.1 ps top | 19.9 ps bank, 35.0 ps top | 19.9 ps bank, 33.9 ps top | met |
| pin slew | at most 320 ps | no pin over at either level | no pin over at either level | same | same | same | same | met |
| static IR drop | 1.0% bank, 2.0% top | 0.73% bank, 0.94% top at 247.5 mW | 0.73% bank, 0.96% top at 248.0 mW | 0.73% bank, 0.96% top at 248.0 mW | 0.73% bank, 1.10% top at 248.1 mW | 0.73% bank, 0.98% top at 247.0 mW | 0.73% bank, 0.98% top at 247.0 mW | met |
| DRC and LVS | clean | clean at both levels | clean at both levels | same | same | same | same | met |
| router markers | none | none at either level | none at either level | same | same | same | same | met |
| die area (locked goal) | 29,700 um2 bank, 157,200 um2 top | 29,263 um2, 155,163 um2 | same | same | same | same | same | met |
| bank utilisation, macros counted | 53% +- 3 points | 53.0% | 53.0% | same | 53.0% | 51.9% | same | met |
| SLVT share | at most 35% | 9.0% bank, 5.0% spine | 9.0% bank, 5.0% spine | same | 8.6% bank, 5.0% spine | 10.1% bank, 5.5% spine | same | met |
| SRAM macros | 38 | 38 | 38 | same | 38 | same | same | met |
| mutants, top draw | 85% of 30, 70% of 20 control | 90% (27 of 30), 95% (19 of 20) | same | same | same | same | same | met |
| mutants, bank draw | 85% of 30, 70% of 20 control | 86.7% (26 of 30), 90% (18 of 20) | same | same | same | same | same | met |
| scan chains | at most about 800 flops | 627 a bank chain, 472 spine, 105 lite_clk | same | same | same | same | same | met |
| scan flush through every chain, routed netlists | all | 46 of 46 | 46 of 46 | same | 46 of 46 | 46 of 46 | same | met |
| four-state check, idle data 0 and X | no control output X | 13 of 13 outputs known in both runs | 13 of 13 in both runs | same | 13 of 13 in both runs | 13 of 13 in both runs | same | met |
| SIGNOFF PASS at both levels | required | PASS and PASS | PASS and PASS | same | PASS and PASS | PASS and PASS | PASS and PASS | met |

## Size

The requirements estimate about 112,000 placed cells, 24,000 a bank and
16,000 for the spine. With `EVENT_QUEUE_DEPTH` at 32, `release_12` measured
(with `release_6` in brackets where it differs):

| level | synthesis | placed, before the tree | after the tree and its hold repair | routed, final |
|---|---|---|---|---|
| `cgn_bank` (each) | 19,154 | 19,071 | 25,143 (4,884 hold buffers) [25,308, 5,064] | 25,391 (248 more at global route) [25,606] |
| `cgn_top` (spine) | 22,490 | 25,295 [25,297] | 29,786 (2,184 hold buffers) [29,807, 2,104] | 32,877 (39 hold buffers at global route by the log's count, 434 after routing) [32,610] |
| total | 99,106 | 101,579 [101,581] | 130,358 [131,039] | 134,441 [135,034] |

Release 1.4 (`release_16`) has the same synthesis and placement counts and
far fewer hold buffers: 20,826 bank cells after the tree stage and 21,059
routed, 28,184 spine cells after the tree stage and 29,342 routed, 113,578
on the chip. Hold buffers by the endpoint that they serve,
counted by query in the final databases (`hold_census_1`,
`hold_census_2`, and for `release_16`'s spine `runs/release_16.rst`):

| class | bank, `release_12` | bank, `release_16` | spine, `release_12` | spine, `release_16` |
|---|---|---|---|---|
| scan step | 3,922 | 205 | 2,467 | 452 |
| SRAM input | 324 | 143 | 424 | 377 |
| register to register | 276 | 105 | 585 | 319 |
| port path | 433 | 174 | 1,917 | 714 |
| all | 4,955 (361.4 um2) | 627 (61.3 um2) | 5,393 (393.2 um2) | 1,862 (190.0 um2) |

Before the tree the bank is below its estimate and the spine above it: the
32-entry completion buffer alone is about 6,500 cells, and the spine carries
the log packer and writer with their 512-bit beats. The total placed before
the tree, 101,579, is 9% under the estimate. Nothing was padded or cut. The
tree and the hold repair add the rest.

## Clock cost at the top

| figure | `release_3` | `release_4` | `release_5` | `release_6` | `release_12` | `release_15` | `release_16` | `release_18` |
|---|---|---|---|---|---|---|---|---|
| `clk` tree levels, routed | 17 | 14 | 14 | 14 | 12 | not counted | 12 | 12 |
| `clk` clock cells, routed (buffers and gates) | 1,285 | 1,208 | 1,380 | 1,384 | 1,199 | not counted | 1,171 | 1,171 |
| `clk` buffer area at the tree stage | 245.8 um2 | 322.4 um2 | 322.4 um2 | 322.4 um2 | 321.6 um2 | not counted | not counted | not counted |
| hold buffers: tree stage, global route, after routing (stage logs) | 2,498, 57, 199 | 2,102, about 2,000, 324 | 2,104, about 2,000, 257 | 2,104, about 2,000, 256 | 2,184, 39, 434 | | | |
| hold buffers in the database after the tree stage, global route and routing (by query) | | | | | 2,682, 4,776, 5,393 | 1,108, 1,684, 1,865 | 1,108, 1,684, 1,862 | 1,108, 1,684, 1,862 |
| hold buffers by class: scan step, SRAM input, register, port | | | | | 2,467, 424, 585, 1,917 | 453, 377, 320, 715 | 452, 377, 319, 714 | 452, 377, 319, 714 |
| clock power at the sign-off's activity | 4.26 mW | 4.56 mW | 4.65 mW | 4.67 mW | 4.65 mW | 4.60 mW | 4.59 mW | 4.59 mW |

The trunk and the slice trees use BUFx16f, so the tree has fewer cells but
more area. The shallower tree took 400 hold buffers off the tree stage, but
the global route stage then buffered about 2,000 scan steps that sat between
its 10 and 15 ps hold margins, where `release_3` stopped after 57 (RSZ-0064).
In `release_5` the repair after routing added 168 balance buffers, 4 twins
of leaf drivers, 4 cut buffers and one delay ahead of a `lite_clk` gate,
177 cells against `release_4`'s 5 cut buffers: 172 more clock cells and
0.09 mW more clock power. `release_6` has 4 clock cells more than
`release_5`: the twins of the two halved leaves and one more twin and cut.
`release_12` has 185 `clk` cells and two levels fewer than `release_6`:
with the banks' narrower window the balance after routing delayed no leaf.
Its `lite_clk` has 33 clock cells in 16 levels against 39 in 22. Its global
route figure is the stage log's count of hold buffers (RSZ-0032). The same
count reads 13 in `release_6`'s log, so the earlier columns' "about 2,000"
is not that count. Clock power is the sign-off's figure for the clock
network, at its activity.

## Landed and open

In release 1.5 since release 1.4.1 (`lookup_gate_1`, `release_19`):

* Each bank's lookup index pins are zero unless its lookup is launched, as
  an ECO on release 1.4.1's routed top with its own sign-off configuration
  (`signoff/cgn_top_eco1.toml`): the patched RTL's synthesis for
  equivalence, a `[frozen]` table from release 1.4.1's final top that keeps
  the ports, pins, pin order, outline, every start cell's placement and the
  clock tree, and goals on power and the cells added, moved and removed.
* The four-state check's copy (`eco/xcheck_watch.patch`) also watches the
  banks' index pins and the enables of their 36 SRAM macros. It fails on
  release 1.4.1's RTL with idle data X on the index pins of every bank
  (`make eco1-xcheck-test`), and on the patched RTL it passes the index pins.
* An RTL assertion on each bank's index pins, which failed the workload and
  resets runs on release 1.4.1's link.
* CI also runs lock, design and bench on the patched copy (`make ci`, 4 of
  4, about 10 minutes in a fresh clone with an empty HOME).
* The plan, the interface's bank port table and the verification note state
  the rule. The plan also says now that the four links' index registers are
  one merged register in the spine, up to about 180 um from the far pin.

Open in release 1.5:

* No run of one commit has yet passed every own script with the ECO.
  `release_19`'s Vt mix and IR drop of the top could not run, since its
  Makefile handed them an empty top folder. The variable is fixed, and both
  scripts passed by hand on `release_19`'s databases, which is not a release
  run.
* The four-state copy reads X on the `ce_in` and `we_in` pins of the eight
  mapping macros of every bank from cycle 259, with idle data 0 and X. The
  bank's `held_row` has no reset and reaches the arbiter as `write_row`,
  which shifts a zero by it, as the index did; the gates compute 0. The bank
  is not changed in this release, so it stands in `signoff/pending`. Gating
  `write_row` with its request passed both runs on a scratch copy.
* The power saving is small (0.006 mW at sign-off), for the reasons under
  release 1.5 above. Gating ahead of the shared register would need 39 more
  flops on the clock tree.
* One new wire couples to the clock trunk (1.2 ps on every `clk` sink). The
  ECO stage keeps no spacing to clock nets.
* The ECO stage repeats the finish's output and extraction block and the
  top's stream and view rules, since the frozen scripts stay as they are
  (found by `duplicates`).

In release 1.4.1 since release 1.4, each with its run record in `runs/`:

* The top's repair after routing routes again only the nets that it changed
  (`top_eco_6`, `top_eco_7`, `release_18`): 380 of 30,199 nets in 5:18
  against 16:54 for all of them, with no violation. The bank keeps its full
  reroute, so that its signed-off databases repeat.
* A data pin slew target of 280 ps in the top's repair after routing, with a
  twin of the buffer driver for a net over it (`release_17`).
* Two builds of one commit compared from synthesis to the final top:
  `release_17` and a second top build beside it wrote the same databases
  byte for byte, and `release_18` wrote `release_16`'s bank and top up to
  routing and `top_eco_7`'s top from the repair on.
* Design review of the earlier SRAM clock (`doc/design_review.rst`,
  findings AF to AK).

In release 1.4 since release 1.3, each with its run record in `runs/`:

* A census of the hold buffers by the endpoint that each serves, with
  area, stage and share of sign-off's power (`scripts/hold_census.py`), and
  a measure of each stage's hold estimate against sign-off's extracted slack
  per endpoint (`scripts/hold_error.py`, `hold_census_1`). Release 1.3 had
  4,955 hold buffers in each bank, 3,922 of them on scan steps, and 5,393 in
  the spine, 25,213 on the chip. The tool's own count (RSZ-0032) can fall
  short of the instances that a repair leaves, so the README's earlier
  counts from the stage logs were low for the spine.
* The kit's hold buffers (HB1xp67 to HB4xp67, LVT) for hold repair alone,
  with a second pass of BUFx2 where a delay cell would cost more setup than
  the path has, and BUFx2 alone in the shift-mode passes, which see only
  shift's setup (`bank_hold_1`, `top_hold_1`). The rest of the dont-use
  list stands.
* Hold margins from the measured error (the plan's budgets chapter). The
  bank repairs to 12 ps before routing (25 ps before) and keeps 8 ps on
  extracted wires after it. The top's scan steps are repaired to 6 ps before
  routing and 10 ps after it, the other endpoints at the top's margins as
  before (`bank_hold_2`, `bank_hold_3`, `top_hold_2`).
* The Vt pass of the repair after routing finds the pending required times
  before it prints its worst slack (`eco_vt_1`). Release 1.3's -1,803.4 ps
  was a required time left at zero by pin queries above the endpoint.
* The bank's global route repeats byte for byte: the incremental route
  numbered the moved cells' pin-access classes in an order that changed
  from run to run, so the catalog is built again after it.
* The scan flush's test model of the SLVT clock gate (`fbe44bb`), which
  release 1.3's commit lacks.
* Design review of the hold strategy (`doc/design_review.rst`, findings Y
  to AE).
* A clock gate whose registers leave no room for the whole delay takes its
  SLVT twin and as many BUFx4 as their span allows (`top_hold_2`).
* The repair after routing puts a clock leaf's twin driver at the far
  group's centre, so the group needs no buffer of its own (`top_hold_4`,
  `6a9c805`).

Trials since release 1.4 that are not in the flow:

* `bank_sram_1`: the bank's SRAM trunks with the first buffer kept at
  BUFx12 and the trim made by the last delay buffer's size. The late groups
  stayed late (278 to 286 ps at SS against `g_map[4..7]`'s 247 to 250 ps),
  so the sized-down first buffer was not their cause (finding P's cause is
  withdrawn): it is `g_map[4..7]` that routes 33 ps earlier than its
  estimate.
* `bank_sram_2`: `g_map[0..3]` and `u_bitmap` aimed 30 ps before the flops'
  mean at the tree stage. The SRAM inputs' hold cells went from 143 to 69
  and the bank's from 627 to 544, and sign-off's slack, clocks and power
  passed (setup +22.1 ps, hold +8.5 ps at FF, clock skew 42.6 ps).
* `release_17`, the full build with `bank_sram_2`'s target and the
  changed-nets route, is not a release: its bank passed sign-off, but its top
  failed on pin slew and its flat `clk` skew read 120.5 ps, with a routed
  trunk 42 ps faster than `release_16`'s (above). The SRAM target is out of
  the flow until the flat window can be judged on a top whose trunk holds
  still (floorplan note, finding AH).
* `bank_eco_1`: the changed-nets route on a bank whose repair placed seven
  cells, 14 nets in 3:58 against 14:56, clean, with sign-off's slack,
  clocks, power, DRC and LVS passing.

In release 1.3 since release 1.2, each with its run record in `runs/`:

* The bank's SRAMs on clock trunks of their own from the bank's clock port
  (`bank_tree_1`). Hung on the register tree, their buffers had pulled long
  wires off its leaf and root nets. The bank's clock skew at its sign-off
  went from 69.7 to 41.0 ps, and its flops span 69.7 ps through both
  levels against 89.3 ps in `release_6`. The flat `clk` skew is now set by the
  spine's own span.
* `lite_clk` from a trunk of BUFx16f to a tap beside `clk`'s and along the
  spine's tree (`top_clock_3` to `top_clock_5`), so that it tracks `clk`
  across corners. BUFx4 buffers ahead of its ungated tree meet its gated
  registers' mean, which the tree builder no longer balances from the
  trunk. The registers sit 30 ps after `clk`'s mean at SS at the tree stage,
  inside the window of about 10 to 50 ps that the crossings allow, and the
  repair after routing trims that lag on extracted wires: routed it read
  53.1 ps, one pin buffer came out, and it ended at 27.1 ps.
* The FIFO macros 70 ps ahead of the banks' late edge where the banks'
  window is too narrow for its early edge to give that lead.
* A second global route at the router's proposed adjustment where the
  incremental one after the repair stops on overflow (`release_7` to
  `release_10`).
* The SLVT twin for a clock gate whose enable misses setup where a delay
  cannot serve (`top_eco_5`).
* The hand-off collected again after sign-off, so that the manifest sets
  sign-off's slack beside the written SDC's.
* Design review of the `lite_clk` lag and gate balance
  (`doc/design_review.rst`, findings S to X).

The clean build `release_11` (commit `77d640c`), with the bank's trunks and
without the `lite_clk` trunk, gave SIGNOFF PASS at both levels but is not a
release: its top had five SLVT clock gates, which the scan flush's test
models lacked (`runs/release_11.rst`). The model is in `tests/models` since
`fbe44bb`.

In release 1.2 since release 1.1, each with its run record in `runs/`:

* Repeatable top placement (`top_place_6`). OpenROAD's `optimize_mirroring`
  orders its nets by their addresses in memory, so the top's placement
  repair mirrored 11,273 cells in one build and 11,272 in the next from the
  same database, and the two builds went different ways from there. The
  placement repair and the tree stage now mirror in an order fixed by the
  database (`flow/common/mirror.tcl`). Four repairs from one database at
  eight threads wrote the same database, and the tree stage, global route
  and detailed route that followed matched `release_5` byte for byte.
* A clock leaf that is still over the slew target with every load within
  50 um is halved onto a twin of its driver, at a target of 56 ps at SS
  (`top_eco_4`). The worst clock pin went from 58.0 to 55.7 ps at TT.
* Design review of three further clock changes (`doc/design_review.rst`,
  findings P to R).

In release 1.1 since release 1.0:

* The top's own clock distribution (`flow/cgn_top/clock_distribution.tcl`,
  `top_clock_1`). A trunk runs from the `clk` pin to a tap between the four
  bank pins, a branch goes to each bank pin, a binary tree runs along the
  spine to eight slices, and the two large clock gates get feeds of their
  own. The tree builder builds only the slice trees and the gated subtrees.
  The bank pins came from 309 to about 260 ps, and the flat insertion from
  611.7 to 569.3 ps in `release_5`. The double-width trunk of `top_route_5`
  had overflowed global route. Without a non-default rule, the first trial
  overflowed in the FIFO strip instead, under 3,000 hold buffers on the FIFO
  macros' write data. The FIFO macros now sit at the early edge of the banks'
  window and the packer's branches towards its late edge, which their 50 ps
  of hold needs, and global route ends without overflow.
* Clock balance after routing (`top_clock_2`). The repair after routing
  delays each leaf that lies more than 90 ps ahead of the latest sink, on
  extracted parasitics. In `release_5` it delayed 168 leaves, and the flat
  skew went from 109.7 ps on the routed database to 96.0 ps.
* The repair after routing against `release_4`'s three sign-off misses
  (`top_eco_4`): a clock cut gives the far group a twin of its driver, so
  that the near flops lose the long wire; nets that the stage changes are
  timed on placement estimates, so that the hold repair sees the clock
  cuts' delay; a clock gate whose enable misses setup gets a BUFx4 ahead of
  its clock pin where its clock's registers span little (the `lite_clk`
  read data gate, for `rst_n`); the hold margin is 12 ps and the clock slew
  target 60 ps at SS. The finish swaps Vt on the routed database for
  endpoints under 3 ps, on the repair's own SPEF (in `release_5` nothing
  needed it).
* Design review of the distribution (`doc/design_review.rst`, findings G to
  N).
* The bench measures the allocation rate of one bank (`alloc`): 0.50 a cycle
  to distinct rows and, for one subscriber, ten one a cycle and then 0.61.
  These replace the earlier count from the RTL in the verification note and
  the interface specification.
* The hand-off holds each level's SDC as written from the routed database,
  with every port budget at its reference register and nothing sourced. Each
  is loaded once in a plain OpenSTA session with the hand-off's netlist and
  SPEF, and the manifest records its worst slack (`release_5`: the top's
  functional SS setup 7.7 ps, against sign-off's 6.9 ps).
* The repair after routing computes every arrival again after a switch
  between the functional and shift constraints. Its shift report read
  -3,851 ps of setup from endpoints that shift leaves without a check, and
  reads +6,483 ps in `release_5`.
* Earlier closures stand, as listed for release 1.0 in its run records.

Open:

* Thin margins in `release_18`: top hold at FF passes by 5.5 ps, flat hold
  at FF by 5.5 ps and setup by 9.7 ps. A top scan step that the
  reroute after the repair moves as far as release 1.3's worst endpoint
  (8.6 ps) keeps 1.4 ps (finding AC); with only the changed nets routed
  again, the unchanged ones no longer move.
* The SRAM groups `g_map[0..3]` and `u_bitmap` are clocked 30 to 40 ps
  after `g_map[4..7]` once routed and carry nearly all of the bank's SRAM
  inputs' hold cells (143 of 627). The earlier target for them
  (`bank_sram_2`) was built in `release_17` and taken back out, since that
  build's flat window could not be judged (finding AH). The aim also falls
  short once routed (finding AF).
* The top's clock trunk from the `clk` pin to the tap may take any clock
  layer from M4 to M7. Routed, its tap output came at 203.1 ps in
  `release_16` and 160.8 ps in `release_17` from tree-stage estimates within
  2 ps of each other, so the chip's insertion and the flat window move with
  the router's layer choice. A build whose bank views change can land either
  way (`release_17`).
* The repair's SLVT twin of a `share_clk` leaf put two `share_shift`
  registers 24 ps after every other sink in `release_17` and left one spine
  path at +0.2 ps of hold at FF, as in `release_15`: the twin's net is timed
  on placement estimates.
* The flow's shift-mode sessions read the kit's clock gate models, which
  time CLK to GCLK only under a condition on the enables, so a shift-mode
  session times 2,871 of the bank's 8,899 hold checks (`hold_census_1`).
  The functional passes repair the same scan steps, and sign-off times all
  of them.
* The repair after routing times the clock nets that it changes on
  placement estimates, not on routed and extracted wires. Its delay for a
  clock gate checks the span of the gate's registers but not their paths
  into `clk` or the port skew (finding W), and the `lite_clk` trim steps by
  one BUFx4 of about 26 ps at SS (finding V).
* Release 1.3's commit `c30a745` has no test model of the SLVT clock gate,
  so a build of it whose repair swaps one in stops in the scan flush, as
  `release_11` did. The step that swaps a clock gate to SLVT came with
  release 1.3's flow (`top_eco_5`), and release 1.4 carries the model.
* Repeatable builds: two builds of one commit (`release_17` and a second
  top build) matched from synthesis to the final top, and `release_18`
  repeated `release_16`'s bank and top up to routing. The SPEF differed
  only in its date stamp, and the GDS files were not compared.
* Weaknesses: `fullload` fails its steady-ready rule at event queue depth 8,
  and `alloc` fails its rate floor of 0.5 there (about 0.4 a cycle), in
  the depth runner, not the bench list; the inbound pipe's lookup index is
  not gated by its valid, so the banks' SRAM enables follow idle data (X in
  the four-state check, though no control output; gated at the bank pins in
  release 1.5); the clear record waits
  for the banks to drain, so after a formula change the ports stay closed
  until a stalled log drains; at the global route stage the port budgets'
  reference register is chosen before parasitics are estimated. The hand-off's written shift SDC names other reference
  registers than sign-off, because the kit's clock gate passes no edge in
  OpenSTA with its scan enable held, and its hold reads up to 28 ps better
  than sign-off's. The bank's `settings.tcl` and the top's distribution
  repeat the walk of a clock tree's buffer nets, and the repair after
  routing's data pin twin repeats the clock twin's cell creation. The sign-off's mutant
  draws leave the survivors listed in the verification note.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and the clock gate behind wrappers, and one kit AND2 cell in the log writer |
| `macros/` | behavioural models of the three SRAM macros |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | self-checking top-level testbench, case generator and generated cases, parity and queue-depth runners, four-state check, scan flush, floorplan check test |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid and views by level; placement, clock tree, global route, routing, repair after routing and finish in `flow/common` for both levels, with each level's `settings.tcl`; release 1.5's ECO in `flow/cgn_top/eco1.tcl` and `eco1.mk` |
| `scripts/` | the project's own checks (floorplan and scan targets, scan flush, four-state check, flat timing, clock report, Vt mix, utilisation, IR drop), feed points, hand-off manifest and the pictures |
| `eco/` | release 1.5's patches to copies of the RTL and the four-state check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, floorplan note, integration notes, partition budgets, design review, verification, ECO note |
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
bench of release 1.5's patched copy (lock, design and bench), the
bank flow through placement with early sign-off of both levels, and the
floorplan and scan check with its failing-input test. Stages are rebuilt when
the content of an input changes. `make bank-finish` and `make finish-top` run
each level to GDS, `make own-checks` runs the project's own sign-off scripts,
`make scan-shift` and `make xcheck` the scan flush and four-state checks,
`tests/parity/run.sh` the parity runs and `tests/depth/run_depths.sh` the
bench at event queue depths 8, 16 and 32. `make handoff` builds the hand-off
views of both levels (GDS, netlist with scan, SPEF for each corner, SDC for
both modes, LEF and Liberty at three corners) with a manifest in
`build/handoff`, each level's SDC written from the routed database among them
(`make handoff-sdc-test` shows its check failing on a bad SDC). Since release
1.5 the top's views are those of the ECO'd top, and the manifest says so.
`make eco1` applies release 1.5's ECO to the finished top into
`build/eco1/cgn_top` (with `eco1-sources`, `eco1-synth`, `eco1-views` and
`eco1-scan-shift` beside it), and `make eco1-xcheck` and `make
eco1-xcheck-test` run the four-state check's patched copy on the patched RTL
and on release 1.4.1's. `make signoff` rebuilds every level from its sources,
applies the ECO, runs the whole sign-off of `cgn_bank`, `cgn_top` and
`cgn_top_eco1` with `--record` and the own scripts on the ECO'd top, and
fails at the end if any of them failed.
