Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan. They worked concrete cases through
it and reported only faults that they could show with a failing case. The
first round had three parts (ordinary operation, limits and mode changes,
budgets). The second round was a set of cases read from the plan, with
nothing run. Each finding that held is listed below with its fix and the
bench run or flow run that covers it. Bench runs are named as in the
verification note (``+test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Log stalled, one allocation a cycle into bank 0: the allocation that
       fills the 16th queue entry is followed by about nine already past the
       launch stage, which get ports but no record.
     - serious
     - The spine launches an allocation only against an event credit that
       the bank has granted, and the ager reserves four entries before a
       row visit.
     - ``logstall``, first phase, at the design's depth. The depth-8 half is
       not run, because the bench cannot override the parameter.
   * - 2
     - An inbound flood on bank 0 macro 0 starves a hairpin check to the same
       macro; results return in order, so the completion buffer fills and
       outbound stops everywhere.
     - serious
     - Starvation guard for hairpin reads (16 cycles) and updates (64
       cycles); the idle slot goes to the access that asked; the completion
       buffer is sized for the guarded latency.
     - ``flood``
   * - 3
     - At full port use each allocation needs an expiry, so two events a
       cycle enter the queues while the packer took one; a 30-flow burst from
       one subscriber filled its queue with memory idle.
     - serious
     - Banks push events against credits into four-entry spine buffers; the
       packer takes up to two events a cycle.
     - ``fullload`` steady state, and the 64-flow burst in ``alloc``
   * - 4
     - An allocation's row update waits behind inbound reads; a check of the
       new port accepted right after the result reads the old row and
       answers no mapping.
     - serious
     - Slot writes are queued when decided, both lanes merge queued writes
       and held rows at stage 8, and a written row stays visible for two
       cycles.
     - ``flood``
   * - 5
     - A bank counter read is pending when ``rst_n`` alone clears it, and
       ``lite_rvalid`` never rises.
     - serious
     - A transfer already taken when the core enters reset is answered with
       SLVERR (read data 0) within one ``lite_clk`` period.
     - ``resets``, core part, last phase, in both phases of the 2:1 relation
   * - 6
     - Requests for subscribers 0, 4, 8, 0, 4, 8 on consecutive cycles leave
       no free bitmap cycle; with one pending register row 0 is lost and
       offset 0 is handed out twice.
     - serious
     - The stage-6 read is skipped when the row is in flight or in the
       multi-row write-back buffer, which the bypass searches; credits are
       withheld when it is full.
     - ``alloc``
   * - 7
     - 8 KiB ring, slow responses: fullness judged on acknowledged bursts
       lets the writer overwrite unread records.
     - serious
     - Fullness is counted on issued bursts against the software read
       count.
     - ``logring``
   * - 8
     - Two log FIFO macros side by side are 66.5 um, wider than the 60 um
       spine.
     - serious
     - The two macros are stacked at the north end of the spine.
     - top floorplan and ``scripts/check_floorplan.py``
   * - 9
     - Utilisation counted on synthesised area gives 54 to 58% after
       routing growth in a 120 x 240 um outline.
     - minor
     - The outline is sized from routed area and fixed from measured area
       at RTL freeze.
     - bank placement runs in ``runs/`` and ``scripts/check_floorplan.py``
   * - 10
     - 250 + 350 ps of insertion is 630 ps with the late derate.
     - minor
     - 250 ps in the bank and 300 ps in the top trunk.
     - clock report through both levels (after clock tree synthesis, not
       yet run)
   * - 11
     - The mirrored banks' M6 straps miss the top's M8 straps, and a
       position-symmetric pattern maps VDD onto VSS.
     - minor
     - Straps symmetric in position and net (VDD-VSS-VSS-VDD), and a top
       period that divides the north-south offset.
     - top power grid; grid and LVS at the top (not yet run)
   * - 12
     - A 16-beat W burst reads the single-port FIFO on 16 consecutive
       cycles while the packer finishes beats.
     - minor
     - W reads have priority and finished beats wait in holding registers.
     - ``logstall``, second phase (W without gaps during back-to-back
       bursts)
   * - 13
     - Magnitude compares of beat counters stop the log after the counters
       wrap.
     - minor
     - Differences compared modulo the counter width.
     - ``logring`` and ``fullload`` (several hundred beats, through the beat
       counters' wrap)
   * - 14
     - A check reverse-mapped with the old bases takes the new INSIDE_BASE.
     - minor
     - Formula writes answer SLVERR until ENABLE is 0 and both pipelines
       and the completion buffer are empty.
     - ``logstall``, first phase (SLVERR), and ``ageing`` (accepted once
       idle)
   * - 15
     - Events of one cycle in four banks get different stamps, and a memory
       stall shifts queued events.
     - minor
     - The stamp is the packing time, and the interface specification
       states its bound.
     - ``logstall`` (deltas against the time between records)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - A
     - With bank 0 idle, twelve back-to-back allocations for subscribers 0,
       4, ..., 44 hit distinct bitmap rows and overflow a small write-back
       buffer and an unbounded slot-write queue.
     - serious
     - Each allocation credit reserves an event entry, a write-back row and
       a slot-write entry, and the bank grants one only when all three are
       free after the credits already granted.
     - ``alloc``
   * - B
     - ``rst_n`` alone in the middle of a log burst clears the burst
       counters while the fabric still expects eleven beats.
     - serious
     - The AXI4 burst state is kept across a core reset; issued bursts are
       finished with null, unstrobed beats and their responses discarded.
     - ``resets``, core part, first reset
   * - C
     - Hairpin checks to one busy macro have no flow control, so a lane
       overflows and a lost check stops all outbound results.
     - serious
     - A four-entry hairpin queue per bank with credits held by the spine;
       a request without a credit waits at the launch stage.
     - ``flood``
   * - D
     - A record-by-record reader advances the read pointer by 8 and the
       writer overwrites 127 unread records.
     - serious
     - A burst is issued only when issued + 1024 - read pointer is at most
       the ring size.
     - ``logring``
   * - E
     - The ager gives a corrupted slot new parity, hiding the upset.
     - serious
     - Parity is checked before the ager changes a slot; a bad slot is
       dropped and counted, and its offset is freed.
     - the reference model's own test only. No bench run covers it, because
       the bench cannot corrupt an SRAM from the ports; this stays open.
   * - F
     - After a formula change an old mapping answers for a host that never
       opened a flow.
     - serious
     - The next ENABLE after a formula write reinitialises every bank and
       logs a clear record.
     - ``ageing``, last phase

Top clock distribution
----------------------

The top's clock distribution was changed after release 1.0: a trunk from the
``clk`` pin to a tap between the four bank pins, a branch to each bank pin,
a binary tree along the spine to eight slices, and the tree builder only
below the slice roots and the clock gates. One reviewer had only the
specification and the plan of the change, recomputed its budget from the
tree-stage estimate (banks' window 462 to 548 ps, spine sinks 475 to 531 ps)
and reported the cases below. Nothing was run for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - G
     - The flat skew of 86 ps is the banks' own window, so a bank pin that
       routes 15 ps late reaches 101 ps.
     - serious
     - The bank's sinks must span less. A bank tree with the SRAMs on a
       trunk of their own took the span from 80 to 33 ps at the tree stage
       (``bank_tree_1``), not yet in the flow.
     - flat clock report of the routed trial ``top_clock_2`` (94.7 ps
       after the clock balance on extracted parasitics, 109.7 ps before
       it) and of the release build
   * - H
     - The alignment's threshold of 15 ps against a step of 25 to 50 ps
       could move the banks by 50 ps and take insertion to 598 ps.
     - serious
     - Alignment buffers are BUFx4 (about 26 ps), and an offset under half
       a step is left.
     - tree-stage log, ``top_clock_1``
   * - I
     - Padding only delays, so heads above the 90% target stay late, and
       the two large gates hold 10.6% of the spine's flops.
     - serious
     - The large gates get a feed of their own from the tap. Heads outside
       the banks' window are reported after the alignment.
     - tree-stage log, ``top_clock_1``
   * - J
     - Alignment at the slow corner alone can leave the banks tens of ps
       off at the fast one, on the 904 bank link bits.
     - serious
     - None in the tree. Hold at the fast corner is repaired on those links
       at the tree and global route stages.
     - hold at FF at the tree stage, ``top_clock_1``
   * - K
     - The FIFO macros' hold was taken as 50 ps, where the typical-only
       view with its doubled derate needs 55 ps at the fast corner.
     - minor
     - The tree reads hold on the macros' write data pins at the fast
       corner instead of a figure. It showed the macros must sit about
       60 ps ahead of the packer's flops at the slow corner.
     - ``top_clock_1``
   * - L
     - Slice nodes along the tap's column at the north end stand on the
       FIFO macros.
     - minor
     - A node that would stand on a macro goes 3 um past its east edge.
     - tree-stage placement, ``top_clock_1``
   * - M
     - The per-level budgets of the plan (250 ps bank, 50 ps skew) are not
       met, and the total passes only because the spine sits inside the
       banks' window.
     - minor
     - The floorplan note states the budget as the banks' window with the
       spine's sinks inside it.
     - floorplan note, clock section
   * - N
     - lite_clk is aligned to clk's mean through a long chain from a
       separate pin, with no common path to credit.
     - minor
     - None. The register port's crossings are timed at both corners at
       every stage.
     - setup and hold at the tree and global route stages

Bank SRAM tree, FIFO lead and ``lite_clk`` trunk
------------------------------------------------

Three further changes to the clock distribution were reviewed in the same
way: the bank's SRAMs on trunks of their own from the bank's clock port, the
FIFO macros placed a fixed lead ahead of the banks' late edge where the
banks' window is narrow, and ``lite_clk`` from a tap beside ``clk``'s. The
reviewer had the specification and the plan of the change with its
tree-stage figures (``bank_tree_1``, ``top_clock_3``). Nothing was run for
the review itself, and it found no failing case in the ``lite_clk`` trunk.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - P
     - The group of ``g_map[0..3]`` is balanced to the flops' mean by
       sizing its first trunk buffer down to BUFx4, which then drives 62 um.
       At global route that group moved 37 ps and the flops 12 ps, so the
       group ends about 25 ps past the mean, against the rule's 5 ps.
     - minor
     - None in the flow. The bank's sign-off bounds the result: its clock
       skew is 41.0 ps, against 69.7 ps before. The cause stated here was
       tested in ``bank_sram_1`` and withdrawn: with the first buffer kept
       at BUFx12 the group stayed as late, and the estimate error lies on
       ``g_map[4..7]``.
     - bank sign-off of ``release_7`` and ``release_10``; ``bank_sram_1``
   * - Q
     - In a window of about 48 ps the packer's branches can take only one
       BUFx4 step before the late edge, so the FIFO macros lead the packer
       by about 48 ps, not 70 ps, and the write data's hold falls to the
       repair.
     - serious
     - None in the tree. The hold repair at the tree and global route
       stages buffers the write data. The banks' window in the build came
       out at 69.5 ps (450.1 to 519.6 ps), not 48 ps, since the view's
       clock tree paths span 64.8 ps at SS, and the tree left the write data
       at 4.3 ps of hold at FF.
     - hold at FF at the tree and global route stages and at the top's
       sign-off of ``release_10``, which passes hold (its setup misses
       elsewhere)
   * - R
     - The ``lite_clk`` delay was set against ``clk``'s means from before
       the bank change, which moves the bank insertion by -12 ps at SS.
     - minor
     - The delay is measured in the build itself. The trunk was not taken
       into the flow (``top_clock_3``).
     - ``top_clock_3``

``lite_clk`` lag and gate balance
---------------------------------

The ``lite_clk`` trunk came back with a lag target at SS, a balance of its
ungated registers against its gated ones and a trim of the lag after
routing. One reviewer had the specification and the plan of the change with
the crossing slacks of ``top_eco_5`` and the tree-stage figures of
``top_clock_5``, and shifted each slack by the change of the lag at its
corner. Nothing was run for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - S
     - The trunk keeps ``lite_clk`` after ``clk`` at FF too: +24.2 ps at
       the tree stage, where the chain's routed build had -40.4 ps. The
       ``rst_n`` paths into ``lite_clk`` registers then lose about 65 ps
       of hold at FF, and the hold buffers that mend them cost setup at
       SS, where those paths had 12.2 ps.
     - serious
     - None in the flow. The reviewer's fix, a registered copy of
       ``rst_n`` for the register port, changes the RTL and the minimum
       reset length, which this change keeps. The routed trial kept
       +6.6 ps of setup at SS and +16.5 ps of hold at FF on those paths.
     - crossing table of ``top_clock_5``, sign-off slack of the release
       build
   * - T
     - The lag's window was set from setup at SS only. ``clk`` to
       ``lite_clk`` hold at FF falls by the same 65 ps.
     - minor
     - The hold repair mends it, since those paths have over 300 ps of
       setup.
     - ``top_clock_5``: +16.4 ps of hold at FF
   * - U
     - The trim after routing could only add delay. A lag that routing
       moves past 50 ps costs the ``lite_clk`` to ``clk`` paths their
       setup.
     - serious
     - The trim also takes the pin's delay buffers out again while the lag
       is over 50 ps (``02ee72a``).
     - ``LITE_LAG`` line of ``top_clock_5``: 53.1 ps routed, one buffer
       out, 27.1 ps
   * - V
     - One BUFx4 is about 26 ps at SS, wider than the tree stage's 10 ps
       tolerance and the trim's 20 ps band, so the lag can land anywhere
       in a step.
     - minor
     - None. The window is 40 ps wide, and sign-off bounds the result.
     - ``top_clock_5`` (+42.8 ps at the tree stage against 30 ps)
   * - W
     - A gate delay for an enable that misses setup moves that gate's
       registers later. It checks their span but neither their paths into
       ``clk`` nor the port skew.
     - serious
     - None in the flow. In the trial the read data gate got one buffer,
       and sign-off's port skew and setup passed.
     - sign-off clocks and slack of ``top_clock_5`` and of the release
       build
   * - X
     - Four buffers that leave the lag short get no further action, and
       the trim has no bound at FF.
     - minor
     - None. The stage log reports the lag after the trim, and sign-off
       times the result.
     - ``LITE_LAG`` line of each build

Hold repair by class
--------------------

The hold strategy of release 1.4 (the kit's delay cells for hold repair, a
second pass with BUFx2, and the bank's margins before routing cut from 25 to
12 ps) was reviewed in the same way. The reviewer had the specification, the
plan's budgets chapter with its hold repair section, and a summary of the
change with release 1.3's counts. The cases were a scan step under one leaf
at FF in shift mode, a mapping SRAM's write data pin, a bank port register
in each of the four placements in flat timing, and a path from a bank into
the spine at FF. Nothing was run for the review itself. The scan step, the
SRAM pin and the path into the spine passed as written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - Y
     - A bank port register in flat timing. The plan gave every port path's
       buffers to the bank, which covers only 0 ps of minimum input delay,
       and named no repair for the spine side. In the worst placement the
       spine side must also cover the port register's clock arriving after
       the spine register's and the OCV on their unshared tree, which the
       bank's one netlist cannot follow.
     - serious
     - The plan now says that the top repairs the paths between the spine
       and the bank pins, both ways, against the bank's timing views in
       each placement, and finishes them on extracted wires. This is what
       the flow did in release 1.3 (380 bank input pins at the top).
     - flat timing at FF in both modes, and the top's sign-off, of the
       release build
   * - Z
     - The skew budget adds 50 and 50 ps without a derate, while the
       insertion budget is derated. Two sinks 100 ps apart at nominal read
       more once derated early and late.
     - minor
     - None. The flat clock script measures skew as the spread of late
       (derated) arrivals, for the reason written in it, and that spread is
       the figure held to 100 ps.
     - flat clock report of the release build
   * - AA
     - The margin derivation did not follow from its numbers: 8 + 4.7 ps
       was rounded down to 12 ps, the clock gate enables (5.3 ps) were left
       out, the flat loss was put down to a cause that does not apply to a
       path inside one bank, and the error sample leaves out the endpoints
       that a later stage had to repair.
     - minor
     - The plan now states which classes 12 ps covers and which it leaves
       to the repair after routing, gives the flat loss as measured, and
       names the endpoints left out of the sample.
     - the repair after routing's hold counts in the release build

The top's scan steps as a class of their own, and BUFx2 alone in the
shift-mode passes, came after a top trial (``top_hold_1``) and were reviewed
the same way. The reviewer had the specification, the budgets chapter as
changed and a summary of the trial and the change. The cases were a scan
step under one spine leaf at FF in shift mode, a flop that drives both a
functional D pin and the next SI pin, a chain that crosses between the spine
and a bank, and a repair that stops while the scan inputs are held out.
Nothing was run for the review. The shared flop output passed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - AB
     - A spine SI pin fed from a bank's ``scan_out`` would launch inside a
       bank and lose the flat loss on top of the reroute's 8.6 ps: 10 - 8.6
       - 6 = -4.6 ps.
     - serious as posed
     - None needed. No spine SI pin is fed from a bank: the bank chains run
       from the top's ``scan_in`` ports to the banks and out to
       ``scan_out`` (``cgn_top``'s port map), so a bank pin is repaired at
       the top's full margin as in release 1.3. The plan now says so.
     - flat timing at FF in shift mode of the release build
   * - AC
     - The plan gave the reroute's move as up to 8 ps, while its own figure
       is 12 - 3.4 = 8.6 ps, which leaves a scan step 1.4 ps.
     - minor
     - The plan states 8.6 ps and the 1.4 ps left.
     - top sign-off hold at FF in shift mode of the release build
   * - AD
     - One HB4xp67 at 56 to 74 ps fits in the ``scan_in`` paths' 88 ps, so
       the stated reason for the BUFx2 pass did not follow.
     - minor
     - The plan cites the loaded cell's delay behind a port, 87.5 ps at SS
       in ``top_hold_1``.
     - ``bank_hold_1``
   * - AE
     - A repair that stops while the scan inputs are held out could leave
       the false path in place for the stage's later reports or a written
       SDC.
     - minor
     - None needed. ``repair_hold`` takes the exception off before it
       passes an error on, and no report runs between the two passes. The
       plan now says so.
     - ``flow/common/libraries.tcl``

Earlier SRAM clock in the bank
------------------------------

The earlier target for ``g_map[0..3]`` and ``u_bitmap`` (``bank_sram_2``) was
reviewed in the same way. It was then built in ``release_17``, which was not
a release, and taken back out of the flow (``runs/release_17.rst``). The reviewer had the
specification, the plan and its budgets chapter, and a summary of the change
with ``bank_sram_2``'s arrivals, setup and hold figures. The cases were a
write data pin of ``g_map[0]`` at FF, the address of ``g_map[3]`` at SS,
``u_bitmap``'s read data into its registers at FF, and the flat window's
floor of 451.0 ps in the four placements. Nothing was run for the review
itself. The address setup (at least 78.4 ps left) and the read data hold
(about 150 ps left) passed as written. The summary had swapped the two macro
masters, which the plan and the interface name correctly, and no figure
depends on it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - AF
     - The aim is not what routing delivers. Aimed 30 ps before the flops'
       mean, ``g_map[0..3]`` landed 3.1 to 11.1 ps before it at SS and 7.7
       to 15.2 ps after it at FF, while ``g_map[4..7]``, aimed at the mean,
       landed 25 to 29 ps before it at SS. The routed order of the groups is
       not the order that the aim asks for.
     - serious
     - None in this release. Part of the shortfall is the trunk itself:
       ``g_map[0..3]`` has no delay buffer left and reads 11.1 ps off its
       target at the tree stage, since a trunk led by a BUFx12 cannot be
       made faster. The rest is the estimate's error, measured per endpoint
       below (AJ). A target set on routed arrivals at FF stays open.
     - bank sign-off of ``release_17`` (clock skew 43.1 ps)
   * - AG
     - A ``g_map[0]`` write data pin at FF still needs 84 to 92 ps from its
       flop's clock to output and wire, since the group arrives after the
       flops at FF. It passes through the hold repair, not the clock.
     - minor
     - None needed for timing. The floorplan note gives the routed offsets
       instead of the aim.
     - bank sign-off hold at FF and flat hold at FF in both modes of
       ``release_17``
   * - AH
     - The flat window's floor. The banks' earliest SRAM at SS moves about
       1.5 ps earlier, and any group more than about 36 ps before the flops'
       mean at SS would fall under 451.0 ps in ``u_bank0``, which is only
       6 ps past the aim.
     - minor
     - None in the flow. In ``release_17`` the banks' earliest SRAMs read
       433.0 ps and the flat ``clk`` skew 120.5 ps, but the routed trunk had
       moved every sink 42 ps earlier and the latest sink came late behind
       a clock twin, so the bound could not be judged there. The target is
       out of the flow until it can.
     - flat clock report of ``release_17``
   * - AI
     - The bank's flops' mean moves 4.1 ps earlier at SS and 1.7 ps at FF,
       so a top built on the old bank views would lose about 1.7 ps of hold
       out of the bank.
     - minor
     - None needed. A build makes the top on the new bank's views, and the
       top's tree and port budgets follow them.
     - top sign-off and flat hold at FF in both modes of ``release_17``
       (port skew 42.1 ps, flat hold +0.2 ps at FF, at a spine path)
   * - AJ
     - The tree stage now reads the late groups' skew more favourably than
       the routed tree, beyond the 12 ps margin.
     - minor
     - ``hold_error.py`` ran on ``release_17``'s bank. At the tree stage the
       SRAM inputs' error is -9.1 ps on average with its 95th percentile at
       +11.9 ps (optimistic) and the largest at +31.4 ps, against -11.3,
       +8.6 and +31.4 ps in ``release_12``. The repair after routing covers
       the tail on extracted wires.
     - ``release_17`` (``runs/release_17.rst``), bank sign-off hold at FF
   * - AK
     - The plan's clock tree section still said that every SRAM trunk is
       balanced to the flops' mean.
     - minor
     - None. The change is out of the flow, so the plan stands.
     - none (document)

Release 1.5 lookup index gating
-------------------------------

The ECO of release 1.5 (the ECO note, section "Lookup index gating") was
reviewed before it was built, by one reviewer who had the specification, the
interface specification, the ECO note and the RTL patch. The cases were a
check into bank 2 with the other banks idle, the first check after each
reset, a check during initialisation, setup at SS with OCV from the stage-3
registers through the gate, hold at FF on the new gates, scan shift through
the launch registers, and the launch registers beside the four bank
placements. Nothing was run for the review. Every case passed as written:
each bank's pins carry ``lookup_valid & index`` at every clock edge, and the
changed paths keep hundreds of picoseconds of setup and tens of hold. The
findings are about the note's claims and the script's guards.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - AL
     - The note put the shared index register "in the middle of the spine",
       but at y = 134 to 241 um it is below every north pin group, so the
       north banks' branches are longer. The plan still said that each link
       register sits beside its bank's pin group within about 80 um.
     - minor
     - The ECO note and the plan's bank link section now describe the shared
       register and its branch lengths. Equal latency holds in cycles,
       since every branch is one stage with at least 480 ps of slack.
     - ECO stage log (``ECO1_TIMING``), top sign-off of ``cgn_top_eco1``
   * - AM
     - The power claim. A branch bit toggles 7/32 of cycles instead of 1/2
       at one check a cycle spread over the banks (56% less), not counting
       the gates' own input loads, the valid nets' new branches, or pulses
       where the gate's inputs arrive apart. Sign-off counts the new cells
       but not the banks' own saving.
     - minor
     - The note gives the saving as an estimate with these loads, and the
       release records the sign-off figure and the toggle rates at the
       workload.
     - sign-off power of ``cgn_top_eco1`` in the release run
   * - AN
     - "Exactly, in every cycle" is too strong: at power-up the pins are
       unknown until the link's reset arrives, and a combinational pin can
       pulse within a cycle where a register could not.
     - note
     - The rule reads "at every clock edge, from the link's reset on". The
       bench's check starts once the first reset has ended.
     - ``eco/bench_index_assertion.patch`` in every bench run
   * - AO
     - Bit 6 has no buffer in its tree, so its gates stand at the inverter
       after its register and the enable buffer's net may stretch. The script
       checked gate outputs only.
     - minor
     - The script also stops on any new cell's input over the 280 ps slew
       target. Bit 6's inverter is at (143.9, 242.2) um, beside the banks 0
       and 1 clusters.
     - ECO stage log: worst new input slew 210.5 ps by estimate
   * - AP
     - The script's setup target (10 ps) and hold margin (12 ps) are above
       the top's worst figures (+9.7 and +5.5 ps), so a check over the whole
       design would stop at once.
     - note
     - The checks cover only the paths through the new cells, which end at
       the banks' input registers. The extracted figures after routing are
       printed too.
     - ECO stage log (``ECO1_TIMING extracted``)
   * - AQ
     - The netlist keeps one index register under its old name, and the
       patched RTL has four under a new one.
     - note
     - None in the configuration. Equivalence matches merged and renamed
       registers.
     - ``equiv`` of ``cgn_top_eco1``
   * - AR
     - The banks' pin registers now capture ``valid & index`` in a scan
       capture cycle, so capture patterns of release 1.4.1 would no longer
       apply.
     - note
     - None. The project makes no capture patterns; the scan flush runs on
       the ECO'd netlist.
     - scan flush of the ECO'd netlist
   * - AS
     - The patch's comment said the bank decodes its macro from the pins
       "with no request", which is false in silicon.
     - note
     - The comment now names the shift in simulation and the toggling.
     - none (comment)
   * - AT
     - A gate that is sized up changes width after its fill run is chosen.
     - note
     - None needed. The script sizes every gate before it takes fill.
     - ECO stage log
   * - AU
     - The simulation X could be removed in the bank's decode instead, which
       is equivalent to the bank's netlist.
     - note
     - Not taken, since the bank partition is not touched in release 1.5.
       The ECO also quiets the branch wires.
     - none
