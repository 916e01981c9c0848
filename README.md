# Hiunchuli-CGN

Hiunchuli-CGN is the carrier-grade NAT mapping and filtering engine of one
quarter of an access gateway: 256 subscribers, each with a public address and
64-port TCP and UDP blocks set by a register formula. It allocates a port for
every new outbound flow, filters every inbound packet against the mappings
(endpoint-independent filtering, hairpin included), ages out idle mappings and
logs every allocation and release to a ring in memory over AXI4. It is built
in ASAP7 at 1.0 GHz as a spine (`cgn_top`) between four mirrored copies of one
hardened bank partition (`cgn_bank`), with 38 SRAM macros.

![Routed top level: four mirrored banks with their pins toward the centre, the spine between them](doc/figures/cgn_top_routed.png)

The picture is the routed top level with the bank's GDS merged (macros, M3
to M6 and the top's power straps; `make top-picture`, rendered by
`flow/cgn_bank/picture.py`). Both levels are routed to GDS and have a whole
sign-off run in both modes. Neither is signed off. The bank's run is OPEN with
two open checks (drop, and 7 pins 4 ps over the slew limit). The top's run is
FAIL with 24 checks passed, DRC and LVS among them: the drop (16.4%) failed
outright, and timing, lite_clk pin slew and pin slew are open. Every open
item stands in `signoff/pending` with its figure.

## RTL freeze

RTL freeze is declared at commit `fd31b2b`. The last changes before it came
from the first full pass, each with its report or test:

* The ager keeps no wait when it is stopped in a visit's cycle. A bench phase
  that restarts the ager fails without it.
* The log writer takes the channel reset one register later everywhere but
  in `b_ready`, since rst_n reached its AW logic 46 ps short at placement.
* The log writer joins the response error term to the burst issue in a kit
  AND2 cell. Synthesis had folded that late term 13 gates deep, which missed
  setup by 193 ps at sign-off (run record top_route_3).

From here an RTL change needs a reason from a report, a review or a failing
test. Measured at freeze, from the runs `bank_route_2` and `top_route_3`:

| level | cells (synthesis, routed) | cell area, routed | macro area | outline |
|---|---|---|---|---|
| `cgn_bank` | 19,020, 28,420 | 3,853 um2 (taps 108 um2) | 11,597 um2 (8 + 1 SRAMs) | 120.96 x 241.92 um |
| `cgn_top` (spine) | 22,759, 34,922 | 5,318 um2 | 3,112 um2 of FIFO SRAMs, 117,050 um2 of banks | 301.97 x 513.84 um |

At 53% the bank's routed area (15,558 um2 with taps and macros) asks for a
core of 29,355 um2. The present core is 28,924 um2 (53.8%, within the plan's
53% +- 3 points), so the outline stays as it is. The spine is set by the
banks, its 829 north pins and its wires, not by cell area: its cells and FIFO
macros fill about 27% of the spine's 30,855 um2 (60.05 x 513.84 um).

## Targets and measured results

The bank's figures come from commit `9799343` (`make BANK=build/bank_v2
bank-finish bank-views`), the top's from commit `fd31b2b` (`make
TOP=build/top_v3 BANK=build/bank_v2 finish-top`), and the checks from
`signoff run` of both levels on those builds (`-D bank=build/bank_v2 -D
top=build/top_v3`) with the tree at commit `fd31b2b`. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, hold at the
fast corner, both on extracted parasitics. Flat timing and the flat clock
report are the project's own scripts on the netlists and SPEF that sign-off
exported.

| target | limit | measured | state |
|---|---|---|---|
| inbound checks accepted per cycle (workload run) | 1.0 | 1.0 | met |
| verdict latency, port to port | at most 14 cycles | 12 | met |
| allocation latency, port to port | at most 16 cycles | 12 | met |
| latency spread across banks | 0 | 0 | met |
| bench runs passing, RTL | 12 of 12 | 12 of 12 | met |
| bench on the synthesised and routed netlists (gatesim) | all | 24 of 24 items at each level | met |
| mutants, cgn_top draw | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | met |
| mutants, cgn_bank draw | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | met |
| coverage, lines and branches | 90% | 99.6%, 99.3% (top run) | met |
| bank setup slack, routed | 0 | +16.2 ps | met |
| bank hold slack, routed | 0, with 4 to 6 ps kept for the top | +14.1 ps | met |
| top setup slack, routed | 0 | -40 ps (scan ports in the functional mode); functional paths met | open |
| top hold slack, routed | 0 | -24 ps at FF (80 endpoints), -42 ps at SS | open |
| flat setup slack, both levels | 0 | -42.6 ps (21 endpoints) | open |
| flat hold slack, both levels | 0 | -23.9 ps at FF, -24.0 ps at SS | open |
| bank clock insertion (plan: about 250 ps) | | 273 ps | met |
| clk insertion, top pin to every sink (flat) | at most 600 ps | 664 ps over 22,104 sinks | open |
| clk skew, top pin to every sink (flat) | at most 100 ps | 134 ps | open |
| lite_clk insertion and skew (flat) | 600 ps, 100 ps | 626 ps, 97 ps | insertion open |
| clock pin slew | at most 60 ps | 42 ps bank, 163 ps on 29 lite_clk pins | open at the top |
| port skew at port registers | 50 ps | 16 ps bank, within 50 ps at the top | met |
| router checks | no marker | none at either level | met |
| DRC and LVS | clean | bank pass, top LVS pass, top DRC pass (sampled windows, as sign-off runs it) | met |
| pin slew | at most 320 ps | 7 bank pins at 324 ps (FF), 38 top pins up to 420 ps (SS) | open |
| static IR drop, sign-off | 1.0% bank, 2.0% top | 1.36% bank (fed at the top's M7 straps), 16.4% top (100 um bumps) | open |
| static IR drop, own script | 1.0% bank, 2.0% top | bank 0.94% VDD, 1.07% VSS; top 14.7% VDD, 10.9% VSS (bumps at 100 um) | open |
| bank utilisation, macros counted | 53% +- 3 points | 53.8% (routed) | met |
| SLVT share | at most 35% | 6.4% bank, 5.5% spine | met |
| SRAM macros | 38 | 38 | met |
| bank cells (EVENT_QUEUE_DEPTH 32) | about 24,000 | 18,837 placed, 28,420 routed with about 8,400 hold buffers | see below |
| spine cells | about 16,000 | 24,169 placed, 34,922 routed with about 9,000 hold buffers | see below |
| scan chains | at most about 800 flops | 627 a bank chain, 469 spine, 105 lite_clk | met |
| scan shift through every chain, placed netlists | all | 46 of 46 (6 bank chains, 40 top chains with the bank netlist in the banks) | met |
| four-state reset check (Icarus) | no control output X | 13 of 13 outputs known after reset | met |
| SIGNOFF PASS at both levels | required | bank OPEN (ir, electrical), top FAIL | open |

The event queue depth was set to 32 after the first synthesis (8, 16 and 32
gave 17,073, 17,761 and 19,000 cells a bank), the depth nearest the 24,000-cell
estimate. Before the clock tree the bank was below the estimate and the spine
above it (the 32-entry completion buffer alone is about 6,500 cells), 99,517
placed cells against about 112,000. Nothing was padded or cut. Hold repair
after the tree adds most of the growth, because scan chains cross between
gated and free branches of the trees and the bank keeps a 25 ps hold margin.

## Open items

* Top timing: the scan ports are timed in the functional mode with the 500 ps
  budget of every other port, and a bank's scan output crosses half the die
  to its pin. Hold misses at the packet inputs and the bank links' scan
  inputs need a repair after routing. `make eco-top` makes one on the routed
  top and routes it again (on the flow's extraction, hold from -47 to -6 ps
  and setup from -46 to -17 ps, no router violation, run record
  top_route_3), but its database does not yet go through fill, GDS and
  sign-off.
* Clock trees: clk reaches its sinks 664 ps after the pin with 134 ps of skew
  through both levels (limits 600 and 100 ps). The bank branch was balanced
  at the tree stage and came 25 ps late once routed. The lite_clk tree leaves
  29 registers by the north pins at 163 ps of slew.
* Slew: 38 top pins in the north pin band and 7 bank pins behind one
  56-load buffer.
* IR drop: the bank reads 1.36% at its bitmap SRAM with the top's straps as
  its feed. The top reads 16.4% with 100 um bumps at 1.6 W/mm2, and the 2%
  share needs each rail's bumps about 50 um apart, which changes the bump
  plan.
* `make signoff` has not been run end to end in one go. The figures come
  from the stage targets and the sign-off runs named above.
* Known weaknesses: parity verdicts and parity drops have no bench test (no
  port can corrupt an SRAM); the depth-8 event queue is not run (the bench
  overrides no parameter); the four-state check shows one X cycle on
  `out_result_valid` if idle data inputs are X; the register tasks of the
  bench and its main monitor read some state at the same lite_clk edge (taken
  as harmless, not proven); the two levels' stage scripts repeat each other
  (repair, route, finish and the clock tree procedures).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and the clock gate behind wrappers, and one kit AND2 cell in the log writer |
| `macros/` | behavioural models of the three SRAM macros |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | self-checking top-level testbench, case generator and generated cases, floorplan check test |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, scan, placement and later stages, by level |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift, four-state reset check, flat timing, clock report, Vt mix, utilisation, IR drop |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, verification |
| `runs/` | run table `runs.csv` and a record of each run that decided something |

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
and `make scan-shift` and `make xcheck` the scan and four-state simulations.
`make handoff` collects the hand-off views of both levels (GDS, netlist,
SPEF, SDC, and the bank's LEF and Liberty) in `build/handoff`, and `make
signoff` rebuilds every level, runs the whole sign-off of both and the own
scripts, and fails at the end if any of them failed. It has not been run end
to end in one go: the figures above come from the stage targets and the
sign-off runs named with them.
