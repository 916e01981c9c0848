Hiunchuli-CGN verification
==========================

The top-level testbench ``cgn_top_tb`` drives ``cgn_top`` at its ports and
checks every output against the interface specification (Hiunchuli-CGN
interface). It was written from that document, not from the RTL. The
expected values come from the Python reference model. ``tests/make_cases.py``
runs each case through the model and writes the stimulus and the expected
outputs to ``tests/cases/<run>/``. The bench reads those files with
``$readmemh`` and adds checks of its own that hold for every request, so a
case that the model cannot predict exactly is still checked by rule.

The bench has one instance of the design (``dut``), overrides no parameter,
makes no hierarchical reference into the design and writes no file. It is
plain SystemVerilog for ``verilator --binary --timing``, in two files:
``tb/cgn_tb_pkg.sv`` (register map, action codes, printing helpers) and
``tb/cgn_top_tb.sv``.

Structure
---------

``clk`` runs at the period given by ``+period_ns`` and ``lite_clk`` at twice
that period, both rising together. Inputs are driven on the falling edge of
``clk``. Outputs are sampled once per ``clk`` cycle, a quarter period before
the rising edge, and the monitors judge each edge on those samples (below).

* Two stream drivers offer inbound and outbound requests from the case files,
  each after its stated gap, and hold a request until it is taken.
* Two monitors pair every verdict and result with its request in order and
  compare it with the expected word under its care code (below).
* The log fabric is an AXI4 slave with a byte array standing in for memory.
  AWREADY, WREADY and the write response delay can be set per phase, any
  burst can be answered SLVERR or DECERR, and responses can be held back.
* A software reader consumes the ring up to the acknowledged count, decodes
  every record and writes RING_READ, either per burst or per record. It can
  also hold its read pointer, or read without writing RING_READ when the
  ring is large enough that it never fills.
* A register port master serves the actions in the inbound stream, the
  reader and the reset sequences, one transfer at a time.

Output sampling
---------------

The clock generator takes one step a quarter period before every rising edge
of ``clk``. It numbers the coming edge, records the state of both resets and
copies every output of ``dut`` into the variable of the same name. The
processes that wake on the rising edge of ``clk`` or ``lite_clk`` read only
these copies and the cycle count, so they all see the values that the edge
will find, in whatever order the simulator runs them. The few places that
act on the falling edge (the record of bursts in flight at a core reset, the
waits for ``in_req_ready`` and for a quiet log) read the output wires
directly, which hold their value from one rising edge to the next. The log
reader also wakes on the falling edge, after the fabric model has counted the
responses of the edge.

The bench took this form after it failed every run on the routed netlist,
although it passed on the RTL and on the synthesised netlist. The first
failure was the BREADY check at cycle 13, the first edge after power-up
releases both resets. The cycle count and the end of reset were then updated
by one rising-edge process and read by the log fabric monitor in another.
Verilator ordered the two differently from one build to another. On the RTL
the fabric monitor ran first, so it skipped that edge, and every cycle it
reported was one lower than the request monitors reported. On the routed
netlist it ran second and read ``log_bready`` as 0. In both netlists the
register behind ``log_bready`` held 0 at that edge and 1 from the next, so the
design was the same and only the bench differed.

``log_bready`` comes from a register, so at the first edge after both resets
it still shows them. The bench therefore expects it at 1 at every edge except
one whose previous edge found both resets low.

Case files
----------

Each file starts with a comment line and holds one hexadecimal word per line,
ending with a word of all ones.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - use
   * - ``config.memh``
     - {address[11:0], data[31:0]}
     - register writes after the first reset, each must answer OKAY
   * - ``inbound.memh``
     - {gap[15:0], request[71:0]}
     - gap cycles after the previous request was taken, then offered until
       taken
   * - ``inbound_expect.memh``
     - {care[1:0], verdict[65:0]}
     - one per inbound request, in order
   * - ``outbound.memh``
     - {gap[15:0], request[119:0]}
     - as inbound
   * - ``outbound_expect.memh``
     - {care[1:0], result[113:0]}
     - one per outbound request, in order
   * - ``log_expect.memh``
     - record[63:0]
     - event records with the delta zeroed, compared in order within each
       bank, clear records as a stream of their own

A gap of 0xFFFF in either stream is a sync point. Both streams stop there,
every outstanding verdict and result is collected, and both go on together.
A gap of 0xFFFE in the inbound stream is an action, with an opcode in
request bits 71:64 and its argument below. The actions write and read
registers with the expected response and data, wait, set the bench's
options, set the fabric and the reader, settle the log and compare the
number of records seen, and run the reset and handshake sequences. A
register write issued as an action is applied to the model at the same point
of the case, so the expected response and every later read come from the
model. The opcodes are listed in ``tb/cgn_tb_pkg.sv``.

The generator knows the time at which each request is taken only as long as
the ports stay ready. It therefore marks every check that lies within 48
cycles of an allocation of its slot, and every slot that expiry may have
freed, with a care code.

.. list-table:: Care codes
   :header-rows: 1

   * - code
     - verdict
     - result
   * - 0
     - every bit
     - every bit
   * - 1
     - tag, and pass or no mapping. A pass must carry the expected inside
       address and port.
     - tag, and mapped (any port of the block) or, where exhaustion is
       expected, not mapped. A hairpin pass must carry the expected inside
       address and port.
   * - 2
     - tag only
     - tag only

In the workload, expiry is kept predictable by placement. With AGE_LIMIT 1 a
slot expires at the first visit of its row, and the ager starts at most one
visit every AGE_INTERVAL cycles in row order. A row at position ``p`` (SRAM
times 256 plus row) therefore cannot lose a mapping earlier than
AGE_INTERVAL times ``p`` cycles after the ager is started. The older flows
are placed in the first SRAM of each bank and expire during the run. The new
flows are placed in the last SRAM, which the ager cannot reach within 5,376
cycles (1,792 rows at AGE_INTERVAL 3), so their checks are exact.

Rules checked throughout
------------------------

These hold for every request in every run, independent of the case files.

* A verdict comes exactly 12 cycles after its request was taken, and
  verdicts and results come in request order. A result comes no earlier
  than 12 cycles, and exactly 12 where the run asks for it.
* Status 2 is given exactly when the bench's own reverse map says the pair is
  not ours. Address and port are 0 unless the status is pass, and a pass
  carries INSIDE_BASE + ``n``.
* A result that is not mapped carries zeros and the reason that the request
  calls for. A mapped result lies in the subscriber's block at its public
  address, has a hairpin status exactly when the destination is ours, and
  carries zeros unless the hairpin passed. Where no expiry can run, no port
  is handed out while it is live.
* ``in_req_ready`` never stays low for two cycles once the ports are open,
  and never falls at all in runs without guard cycles. Neither ready is 1
  within 250 cycles of the end of a core reset or of an enable that reruns
  the initialisation, nor more than 8 cycles after ENABLE is cleared, nor in
  a core reset. No verdict or result comes in a core reset.
* On the log port: AWLEN 15, AWSIZE 6, INCR, a 1 KiB aligned address equal to
  RING_BASE plus the issued count modulo the ring size, no burst while the
  ring is full by the issued count and RING_READ, no beat over an unread
  record, WLAST on beat 16 only, WVALID held through a burst, address and
  data held until taken, WSTRB all ones (all zeros on the drained bursts of a
  core reset, after any beat already offered when the reset came), BREADY 1
  except under both resets, no new burst after an
  error response, and after a core reset no new burst before every old
  response. The log path sees ``rst_n`` up to three cycles late, so an
  address that first rises in those cycles belongs to the old bursts. The
  bench counted it as new until the register port's one-cycle capture stage
  moved the phase-0 flush of ``resets`` into that window. The committed RTL
  fails the old check too when the flush is followed by a wait of 44 or 47
  cycles (a sweep of 0 to 120 on a scratch copy of the generator).
* In the ring: a time record first after LOG_ENABLE, a time record inside
  the log only when the delta would exceed 65535 and a zero delta after it,
  null records only as padding to the end of a burst, padding only after
  FLUSH, a cleared LOG_ENABLE or LOG_TIMEOUT cycles without a record, and
  zero bits 12:0.
* Each allocation record matches a mapped result of the same subscriber,
  protocol, offset and inside port, whichever of the two is seen first. In
  each bank a port is released only
  while allocated and allocated only while free. A clear record ends every
  mapping.
* A stamp is never later than the cycle its beat went out on W, never earlier
  than its request plus 4 cycles, and never earlier than the time the FIFO
  had room for its beat (the W of the beat 69 places earlier). Where the log
  never stalls, an allocation is stamped at most 49 cycles after its result.
* The register port answers every transfer once, holds BVALID and RVALID
  with their data until taken and takes no transfer in a core reset. Where a
  run offers a read across the end of a reset, the read must be taken in the
  first ``lite_clk`` cycle after the reset ends and return ID.

Runs
----

Each run is selected by ``+test=NAME``. ``random_start`` also takes
``+seed=N``. Together they simulate about 350,000 ``clk`` cycles, half of
them in the saturation sweeps of ``ageing``.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - 5,000 checks at one per cycle with ``in_req_valid`` held at 1, 1,500
       flows with hairpins, other protocols and sources out of range, expiry
       of the older flows, and the log running with a per-burst reader.
       Prints ``FIGURE check_rate`` and fails below 1.0. This run gives the
       activity for power.
   * - ``latency``
     - one request at a time into three macros of every bank, both
       protocols, with checks of the new port, of a free offset and of a pair
       that is not ours, hairpins across banks, and destinations just above
       the public addresses in use, which are not hairpins. Verdicts and
       results must take exactly 12 cycles. Prints ``verdict_latency_cycles``,
       ``alloc_latency_cycles`` and ``latency_bank_spread_cycles`` and fails
       above 14, 16 and 0.
   * - ``alloc``
     - distinct rows of one bank back to back, the 0, 4, 8, 0, 4, 8 pattern,
       one subscriber into exhaustion, a 64-flow burst, then random mixes
       checked one segment later. Then, from empty banks, a long stream to
       distinct rows of one bank and one subscriber back to back past its 64
       ports, which print ``FIGURE alloc_rate_rows`` and ``FIGURE
       alloc_rate_subscriber`` and fail below 0.5 (section "Allocation
       rate"). Last, the counters.
   * - ``fullload``
     - all 32,768 ports handed out at one request per cycle across the banks,
       exhaustion of full blocks, then a steady state at full use in which
       AGE_LIMIT 1 frees ports while flows follow the ager. ``out_req_ready``
       must stay 1 throughout.
   * - ``ageing``
     - expiry at AGE_LIMIT with release records in row order, mappings kept
       alive by checks, offsets handed out again after expiry, AGE_LIMIT 0,
       the release counters, and a formula change with its clear record.
       After that change, sixteen and a half sweeps with AGE_LIMIT 0 hold
       every age at 15. Aged slots are then refreshed by a hairpin with checks
       in the cycles around it, by a hairpin alone and by a check repeated
       before its refresh is written, and a slot write goes into a row whose
       slot 0 holds inside port 0. AGE_LIMIT 15 expires the one row per bank
       left at 15, and the ager is stopped while a visit waits behind slot
       writes. Last, the banks are initialised empty and the ager is started
       with AGE_INTERVAL 1, 2 and 3 and stopped with AGE_INTERVAL 0 after 0
       to 11 cycles, 36 stops in all, so that several of them land in the
       cycle in which the banks take a visit. Four mappings in one row of
       each bank then expire after a restart at AGE_INTERVAL 1 (below).
   * - ``logstall``
     - AWREADY held low under one allocation per cycle into bank 0, a
       formula write and a STATUS read in that stall, then a stall with all
       four banks' queues full and back-to-back bursts when it ends.
   * - ``logring``
     - the 4 KiB ring with slow responses and a reader that first holds its
       pointer and then reads record by record, padding by LOG_TIMEOUT, more
       than 30 bursts around the ring, LOG_ENABLE cleared and set again with
       a new ring, and SLVERR and DECERR responses with their effect on
       STATUS, IRQ_STATUS, ``lite_irq`` and RING_WRITE.
   * - ``flood``
     - inbound checks of one subscriber every cycle while hairpins and
       allocations contend for the same macro, and checks of a new port from
       the cycle after its result. One source first hairpins its whole block
       into the flood, so results with offsets of 32 and more wait in the
       completion buffer. Three subscribers of the flooded macro then allocate
       in turn, which fills the slot-write queue and lets writes be absorbed
       into a row that waits for its write, and every slot of them is checked
       afterwards. Every result must come within 400 cycles, which holds only
       while the starvation guard serves the hairpin reads. Then seven new
       rows of one macro are allocated under a flood of that macro, so the
       seventh slot-write entry is written last, and a second slot of its row
       follows. A hairpin read held back by exactly 15 checks of its macro must
       not raise the guard. Last, a short ager run gives the first rows an age
       of 1, and checks of five of their slots, one of them twice, must fill
       the refresh queue without a drop.
   * - ``registers``
     - every register's reset value, full-word and byte-strobe writes,
       unmapped offsets and bank counters 5 to 7 (DECERR), writes to read-only registers,
       SHARE_SHIFT and RING_SIZE limits, formula and log register rules, a
       write and read offered together, address or data first, held BREADY
       and RREADY, and counters after traffic.
   * - ``resets``
     - three parts in one stream. Each part after the first starts with both
       resets together, the registers read back their reset values, and the
       part's own configuration is written. Every part keeps its own seed and
       bench settings.
       The core part has ``rst_n`` alone for 8 or 9 cycles in mid-traffic,
       asserted and released on a ``clk`` edge that is or is not a
       ``lite_clk`` edge, with a register read offered across its end. The
       first reset lands in a flushed burst on a slow W with responses held.
       Afterwards the registers read their reset values and old mappings are
       gone. Last, a register read or write is in flight when the reset
       comes, in both phases.
       The register port part has ``lite_rst_n`` alone for 2 ``lite_clk``
       cycles during a write and during a read, in both phases, with traffic
       and registers unchanged, then both resets together at their minimum
       lengths in both phases, released apart and together.
       The transfer part sweeps each reset alone over every cycle of a
       register transfer (section "Reset coverage").
   * - ``random_start``
     - random inputs with both resets high for a random number of cycles,
       then both resets together at their minimum lengths and a normal run
       with an exact log.
   * - ``logreopen``
     - a new ring opened with LOG_ERROR still set, after SLVERR on a burst
       of a 64 KiB ring and after SLVERR on the padded burst sent when
       LOG_ENABLE is cleared. Then a DECERR to the closed ring's padded burst
       is freed 0 to 11 cycles after the register port takes the CONTROL
       write that opens the next ring (``OP_OPEN_RELEASE``, 0x30), so that
       it lands before, in and after the start of the new ring. RING_WRITE
       must count every OKAY of the new ring. The run failed on the RTL
       before the fix in the writer's OKAY count (``register read 050:
       expected 00004c00 (mask ffffffff), seen 00000000``), in 7 of its 14
       RING_WRITE reads.
   * - ``logclosed``
     - a 4 KiB ring at 0x100000 that is full with bursts waiting behind it
       when LOG_ENABLE is cleared. RING_SIZE and then RING_BASE are
       rewritten, and the closed ring must issue nothing until the reader
       moves RING_READ, and then only inside its own ring. The next ring
       takes the new values, and a ring is opened while the closed one has
       bursts in flight and queued. The bench checks every burst address,
       the room test and the reader's records against the base and size
       taken when LOG_ENABLE was set. The run failed on the RTL before the
       fix (``log AW at cycle 2237: expected address 0000100000 (RING_BASE +
       issued 4096), seen 0000101000``).
   * - ``fifostall``
     - 800 allocations one a cycle, banks in turn, into a log stalled for
       3,000 cycles four ways: AWREADY and WREADY low, WREADY low alone,
       AWREADY low with W taken only behind its AW, and AWREADY low alone.
       At least 512 allocations (a full FIFO of records) must be answered
       before the stall ends. After it, no allocation may be stamped more
       than 70 cycles past the stamp bound plus the part of the stall it
       waited through, which is the 66 beats beyond W sent one a cycle plus a
       four-cycle pause at a burst end. A depth build judges this limit, and
       other builds only print the excess, because their bound assumes
       depth 16. The RTL before the FIFO mend answered 174, 206 and 270
       allocations at depths 8, 16 and 32.
   * - ``flushedge``
     - from an empty burst, 128 allocations one a cycle with FLUSH written
       120 to 150 cycles after the first, then 127 with the last one 16 to 32
       cycles later under LOG_TIMEOUT 24. Some of these land the pad request
       in the cycle that packs the burst's last record. Each flush must leave
       exactly one burst, and a burst must never start with a null record.

These four runs are in the depth builds only, because the bench list is already at its limit of
12 runs. With ``logreopen`` and ``logclosed`` added to the list, the sign-off bench passed 18 of 18
and the design check failed on the run count alone.

The restart at the end of ``ageing`` is made with AGE_LIMIT 1, so each of
the 16 mappings expires at the first visit of its row. All 16 release
records must be seen within 10,740 cycles of the AGE_INTERVAL write, which
is one sweep of 2048 rows at five cycles a visit plus 500 cycles for the log.
The specification bounds the visit rate only from above, so this bound is
the pace of the design at AGE_INTERVAL 1, which the sweeps earlier in the run
rely on as well. The checks of the 16 mappings must then answer no mapping.
An ager that reloads its timer with AGE_INTERVAL minus 1 when a visit is
taken, even with AGE_INTERVAL at 0, was seen to fail this phase with
``expected 64 release records by cycle 220030, seen 48``.

Allocation rate
---------------

The last phases of ``alloc`` measure how fast one bank takes new flows. They
start from empty banks after a formula change, with no inbound traffic and a
log that never stalls.

* A stream of 2,048 requests goes into bank 3. It visits the bank's 128
  bitmap rows in turn (TCP, then UDP, of local subscribers 0 to 63) sixteen
  times, so no request shares a bitmap row or a mapping row with the 127
  before it. The first 128 requests are not counted.
* Subscriber 86 of bank 2 sends 70 TCP requests back to back. The first 64
  are mapped to offsets 0 to 63 and the last six are not mapped, with reason
  2, because the block has no free offset left. The rate is counted over the
  64 mapped requests.

Each phase prints the requests taken per cycle at ``out_req_ready``, from the
first counted take to the last, as a ``FIGURE`` line. Every result and record
is checked against the model as in the rest of the run. A phase fails below
0.5 a cycle, which is the rate that the interface specification gives for
distinct bitmap rows. A subscriber's requests skip the bitmap read, so they
are held to it as well. A phase also fails unless the first 7 to 10 requests
are taken one a cycle. The spine of an idle bank holds seven credits (eight
write-back rows, one kept for returned offsets), and up to three more
requests wait in stages 1 to 3 behind the launch stage.

.. list-table:: Allocation rate of one bank, EVENT_QUEUE_DEPTH 32
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - figure
     - rate
     - first run one a cycle
     - rate after it
     - requests counted
   * - ``alloc_rate_rows``
     - 0.5007
     - 10
     - 0.5009
     - 1,920 in 3,835 cycles
   * - ``alloc_rate_subscriber``
     - 0.6275
     - 10
     - 0.6067
     - 64 in 102 cycles

The distinct-row stream takes ten requests, pauses for seven cycles and then
settles at one take every two cycles. Every allocation to a row that is not
buffered costs a read and a write on the single port of the bitmap SRAM, as
the design plan counts (section "Allocator"). The write goes only in a cycle
without a read, so the write-back rows, and the credits with them, come back
at one every two cycles.

One subscriber's stream is limited by its credits. After the first ten it
repeats a pattern of 16 takes in 27 cycles (0.59). The bank's counts were
traced in a scratch build that reads them through the hierarchy, which the
committed bench does not do. The grant stops alternately on the write-back
rows, with seven committed, and on the slot-write entries, with eight in
flight or queued. The design plan counts about 0.7 allocations a cycle from
these two resources (section "Credits"), and the measured 0.61 after the
first ten, or 0.63 over the 64, is below that count. The interface
specification gives no sustained rate for one subscriber, only one a cycle
while the credits last, which holds for the first ten.

The depth builds (section "Event queue depth builds") give the same figures
at a depth of 16. At a depth of 8 the event queue leaves four entries to the
credits, and both streams fall to about 0.4 a cycle, with seven requests
taken one a cycle at the start.

.. list-table:: Depth builds with the rate phases, 14 runs each
   :header-rows: 1
   :widths: 10 14 16 20 40

   * - depth
     - runs passed
     - ``alloc_rate_rows``
     - ``alloc_rate_subscriber``
     - failed
   * - 8
     - 12
     - 0.4000
     - 0.4156
     - ``alloc`` (``alloc_rate_rows: expected 0.500 to 1.000 requests a
       cycle, seen 0.4000``) and ``fullload`` (``out_req_ready`` low at
       cycle 37151)
   * - 16
     - 14
     - 0.5007
     - 0.6275
     -
   * - 32
     - 14
     - 0.5007
     - 0.6275
     -

``alloc`` therefore fails at a depth of 8. The design plan expects about one
allocation every two cycles there, from four event entries held about nine
cycles (section "Credits"), and the build stays below that as well.

Scratch copies of the case were seen to fail, each on the RTL.

* The subscriber's floor raised to the plan's 0.7: ``alloc_rate_subscriber:
  expected 0.700 to 1.000 requests a cycle, seen 0.6275``.
* The 40th result of subscriber 86 expected at the next port: ``expected tag
  0c43 status 0 public c0000256:0428 ..., seen tag 0c43 status 0 public
  c0000256:0427``.
* The distinct-row floor raised to 0.51 and the first run's floor to 11:
  ``BENCH FAIL (2 errors)``, one for each.

Mutants, coverage and the netlists were not run again. The rate phases go
in ahead of the counter reads that end ``alloc``, and the stimulus and
expected values before them are unchanged apart from the watchdog limit.

Design review findings
----------------------

.. list-table::
   :header-rows: 1

   * - finding
     - test
   * - Allocations already past the launch stage overflow a full event queue
     - ``logstall``, first phase. Every port handed out during the stall is
       logged once it ends. The bench list runs the default depth of 32, and
       the depth builds run 8 and 16 as well (section "Event queue depth
       builds").
   * - Hairpin reads starve under an inbound flood and outbound stops
     - ``flood``, second and third phases, with the 400-cycle result bound
   * - Event drain below the event rate at full port use
     - ``fullload`` steady state, and the 64-flow burst in ``alloc``
   * - A check right after a returned allocation misses the mapping
     - ``flood``, last phase, with checks from the cycle after the result
       for 120 cycles
   * - A core reset alone hangs the register port
     - ``resets``, core part, last phase
   * - Two accesses per allocation on one bitmap port hand out a port twice
     - ``alloc``, second phase and the random mixes
   * - Outstanding bursts overwrite unread records
     - ``logring``, first phase
   * - The single-port log FIFO leaves gaps in W
     - ``logstall``, second phase
   * - Beat counters stop at their wrap
     - ``logring`` and ``fullload`` (several hundred beats)
   * - A formula write lands with requests in flight
     - ``logstall``, first phase (SLVERR), and ``ageing`` (accepted once
       idle)
   * - Stamps under a stall
     - the stamp rules above, in ``logstall``
   * - Twelve allocations into distinct rows of an idle bank
     - ``alloc``, first phase
   * - Core reset in the middle of a log burst
     - ``resets``, core part, first reset
   * - Hairpins from three banks into one flooded subscriber
     - ``flood``, second phase
   * - A record-by-record reader with four bursts in a 4 KiB ring
     - ``logring``, first phase
   * - An old mapping answering after a formula change
     - ``ageing``, last phase

Parity runs
-----------

A slot with bad parity cannot be made from the ports, so the two parity runs
flip one stored bit in the behavioural model of a mapping SRAM. The bench
binds a small module, ``cgn_sram_backdoor``, into every instance of the
mapping SRAM model. It finds its bank and macro number in its own instance
path and reads and writes the model's ``mem`` array by an upward reference.
The bench itself names no path inside the design, so it works on the RTL, on
the bank netlist and on the flattened netlists of the sign-off's gate-level
and activity builds alike. The flip is made on a falling
edge of ``clk`` at least 100 cycles after the last allocation, so no slot
write or held row of the update engine can cover it. The model applies the
same flip (``Engine.corrupt_slot``), and every expected value comes from it.

Two actions serve the runs. ``OP_CORRUPT`` flips one bit of one slot.
``OP_PEEK`` compares a stored slot with the model's copy, which shows
whether a slot was written back as read, zeroed or aged.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - ``parity_check``
     - Twelve slots in four macros of every bank, with the flip in the
       parity bit, the valid bit, a port bit, an age bit, a zero bit and one
       free slot. Each damaged slot is checked three times in a row and must
       answer status 3 with address and port 0, while the other slots of its
       row still pass. A hairpin into each damaged slot must be a drop. A slot
       write into a row that holds a damaged slot must write that slot back
       exactly as read (peek), and the slot still answers status 3. Counter 3
       of every bank must then equal the number of parity verdicts, as the
       interface specification gives (section "Registers").
   * - ``parity_drop``
     - Nine slots in the first rows of SRAM 0 of every bank are damaged
       before any lookup, among them two slots of one row, a free slot and a
       slot whose row then takes a slot write. The ager visits the first 64
       rows once at AGE_LIMIT 0. Every damaged slot must read zero in the
       SRAM, its neighbours must be aged by one, counter 3 must count one per
       slot and counter 1 none, and the log must hold one parity-drop record
       per slot with the inside port as read. Checks of the damaged slots then
       answer no mapping, and new flows take the freed offsets, lowest first.
       After a new initialisation the ager runs at AGE_LIMIT 1, where a
       damaged slot must be dropped for its parity and not expired.

The log reader now accepts a parity-drop record only for a slot that the
bench has corrupted and with the port as read from it. It ends the mapping in
the log and among the live results, so the freed port can be handed out
again.

``tests/parity/run.sh`` builds the bench with the backdoor on the RTL, or on
a top netlist around four instances of a bank netlist with Liberty models of
the cells, the project's clock gate model and the SRAM models, and runs both
parity runs::

    tests/parity/run.sh build/parity_rtl
    tests/parity/run.sh build/parity_gate build/top_v4/6_final.v build/bank_v5/6_final.v

Both passed 2 of 2 on the RTL at commit 32e93fb and on the netlists of
``top_route_4`` and ``bank_route_5``. The runs were first made by hand on
the netlists of ``top_route_3`` and ``bank_route_2``, with the results below.

.. list-table:: Parity runs
   :header-rows: 1
   :widths: 40 20 20 20

   * - build
     - ``parity_check``
     - ``parity_drop``
     - other 13 runs
   * - RTL
     - pass
     - pass
     - pass
   * - ``top_v3`` and ``bank_v2`` netlists
     - pass
     - pass
     - pass

The RTL figures come from the bench built from the bench list's files with
``tests/models/asap7_icg.v`` and ``tests/models/asap7_and.v``, run with
``+test=NAME +period_ns=1``. On the first try ``parity_check`` failed every
read of counter 3 (``register read 10c: expected 00000000, seen 00000014``),
because the model then counted only the ager's drops. The interface
specification now states that counter 3 counts every check and every ager
visit that finds a slot with bad parity, and the model follows it
(``Engine._check_entry``). The RTL did not change.

Each run was seen to fail on a mutant of the RTL, built in the build folder
and never committed.

* Parity check of the read lanes tied off (``parity_bad = 1'b0`` in
  ``cgn_bank_lane``): ``parity_check`` fails 61 checks, the first
  ``expected tag 0000 status 3``.
* Ager that ages a damaged slot with new parity instead of dropping it
  (``cgn_bank_update``, finding E of the design review): ``parity_drop`` stops
  at 100 errors, the first ``expected 99 event records so far, seen 90``.

The runs reach the parity-error verdict of ``cgn_bank_lane`` and the
parity-drop event of ``cgn_bank_update`` that section "Unreached code" lists.
Coverage was not measured again.

Event queue depth builds
------------------------

EVENT_QUEUE_DEPTH is a parameter of ``cgn_bank`` alone, and ``cgn_top``
passes none. Verilator sets parameters of the top module only and takes no
``defparam`` with more than one dot, so ``tests/depth/run_depths.sh WORK
[DEPTH ...]`` builds each depth from a copy of ``rtl/cgn_bank.sv`` with its
default changed, and compiles the bench with ``-DEVENT_QUEUE_DEPTH``. Each
build runs every run of the bench list, prints one line per run and ends with
``event queue depth: N passed, M failed``. A build or a run without its
summary counts as failed.

Under ``EVENT_QUEUE_DEPTH`` the bench looks into the banks. It reads the
``used`` count of each bank's event queue on every falling edge, fails if it
ever exceeds the depth, checks that the banks were built with the depth it
was told, and takes as the stamp bound of that depth 5 + 2 x (depth + 4) + 4.
That is tighter than the specification's bound, which counts up to 8 cycles
for each burst end and the cycles of padding that the event waits through,
so a record can fail the bench's bound and still meet the specification's.
The bank keeps four entries back from the allocation credits for the ager's
next visit. With the ager stopped, as in ``logstall``, allocations can fill
depth - 4 entries and no more, and the credits then stop. ``logstall`` must
bring the queue of every bank to that level.

The second phase of ``logstall`` had 720 allocations, enough to fill all
four queues at a depth of 16 but not at 32, where banks 1 to 3 peaked at 12
(``logstall: bank 1 event queue never held 28 events, peak 12``). It now has
1,000. The command was::

    tests/depth/run_depths.sh build/h_bench/depth

.. list-table:: Depth builds, 15 runs each
   :header-rows: 1
   :widths: 15 15 30 40

   * - depth
     - runs passed
     - ``logstall`` queue peak, banks 0 to 3
     - failed
   * - 8
     - 14
     - 4, 4, 4, 4
     - ``fullload``
   * - 16
     - 15
     - 12, 12, 12, 12
     -
   * - 32
     - 15
     - 28, 28, 28, 28
     -

The full command gave 43 passed and 2 failed with the 720 allocations. The
second failure was the depth 32 ``logstall`` above, and ``logstall`` alone
was run again on each build after the change. ``fullload`` at depth 8 fails
its steady-state rule, ``out_req_ready low at cycle 37108 while a request was
offered``, about once every 100 cycles from there on. The interface lets
``out_req_ready`` fall while the launch stage waits for credits, and at a
depth of 8 a bank takes only 0.40 allocations a cycle on a long stream
(section "Allocation rate"), so it is listed as a miss of the bench's rule at
that depth and not as a design fault. The cause was not traced further.

``tests/depth/run_depths.sh WORK --selftest 8`` asks ``logstall`` for one
entry more than the allocations can fill and was seen to fail with
``logstall: bank 0 event queue never held 5 events, peak 4`` and
``event queue depth: 0 passed, 1 failed``.

Register task timing
--------------------

The register tasks judge each handshake at the ``lite_clk`` edge from the
sampled outputs, as before. The bench state that a transfer changes (the
register copies, LOG_ENABLE and the epoch of the log, the ready arming, the
pad commands and the RING_READ sent) is now updated at the next falling edge
of ``clk``. Every process woken by that edge, the main monitor, the fabric
model and the register port monitor, therefore sees the state from before
the transfer in whatever order the simulator runs them, which matches the
design, whose registers take the new value at that edge. The watch for
answers to a transfer dropped by a register port reset also ends on a falling
edge now, after the ninth ``lite_clk`` edge from the release.

The race was removed rather than argued away. The one order-dependent case
that could have changed a result is LOG_ENABLE set at the edge at which a
padded burst of the old epoch is accepted on AW. Updated at that edge, the
fabric model could count the burst in the new epoch, with a wrong expected
address. With the update moved, the 12 runs that passed before pass again on
the RTL (below), so no result of the old bench depended on the order in its
builds.

Reset coverage
--------------

Before this change the bench covered the resets as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - run
   * - ``rst_n`` alone in mid-traffic, asserted and released on a ``lite_clk``
       edge or between two
     - ``reset_core``, three resets of 8 or 9 cycles
   * - ``lite_rst_n`` alone in mid-traffic, during a write and a read
     - ``reset_lite``, four resets of 2 ``lite_clk`` cycles
   * - an access in the first ``lite_clk`` cycle after each reset ends
     - ``reset_core`` (core), ``reset_lite`` (register port and both)
   * - both resets at their minimum lengths, released apart and together
     - ``reset_lite``, three resets in both phases
   * - from a random start state
     - ``random_start``, both resets at their minimum lengths
   * - ``rst_n`` during a register transfer
     - ``reset_core``, last phase, 2 and 4 cycles after the transfer was
       taken, reads and writes
   * - ``lite_rst_n`` during a register transfer
     - ``reset_lite``, one position, 1 or 2 cycles after the transfer was
       taken

What was missing was a reset in each cycle of a transfer between the two
clocks. The new run ``reset_transfer`` sweeps both resets over it. The reset
is driven at the falling edge that lies 0 to 23 ``clk`` cycles after the edge
that took the transfer, so it is first seen 1 to 24 cycles after that edge,
on ``lite_clk`` edges and between them. A plain register read (answered 6
cycles after it was taken), a bank counter read (answered after 12 cycles)
and a write are each swept.

* ``lite_rst_n`` alone (2 ``lite_clk`` cycles) while inbound checks go on.
  An answer before the first ``lite_clk`` edge of the reset must be OKAY with
  the right data, and no answer may come after it. One sweep position in
  three also offers a read of ID across the end of the reset. Registers,
  counters and traffic must carry on unchanged.
* ``rst_n`` alone (8 cycles). An answer before the reset must be OKAY with
  the right data, an answer after it OKAY or SLVERR with read data 0, within
  16 cycles of the reset.

The answer check of ``reset_lite`` now covers reads as well as writes, and
the expected read data of its transfers come from the model.

``reset_transfer`` passes on the RTL and on the netlists (with the other
runs above). A core reset first seen 1 to 4 cycles after a transfer was taken
gives SLVERR, and one 5 or 6 cycles after it gives OKAY with the data. A
scratch copy of the case with two expected values changed on purpose was
seen to fail with ``read of 034 answered at cycle 1515 before a register port
reset: expected 0000000e OKAY, seen 0000000f`` and ``read of 020 answered
before the core reset: expected 0a900001 OKAY, seen 0a900000``. A mutant
of the register port that answers a transfer caught by a core reset only
when the core has replied (``finish`` without ``!core_ok``) is not caught,
because the core reset also clears the toggles of the handshake and the
transfer is then answered with SLVERR all the same.

Both resets together are not swept over a transfer, because a reset of
the register port drops the transfer anyway. ``random_start`` still runs one
seed in the bench list.

The bench list allows 12 runs, so ``reset_core``, ``reset_lite`` and
``reset_transfer`` are now the core, register port and transfer parts of the
run ``resets``, in that order. Built alone, each part gives the same case
files as the old run did, and ``reset_core`` and ``reset_lite`` are still
generated that way for the bank's bench list. The merged case has the same expected verdicts and
results as the three old cases together (9,030 and 6,778 entries), apart from
the tags, and adds only the two changeovers between parts with their
register reads.

``resets`` passes on the RTL, with 7,767 verdicts and 5,447 results, the sums
of the three old runs, in 8.4 s of wall time with ``+test=resets
+period_ns=1`` (the old runs took 1.5, 1.0 and 6.0 s). Scratch copies of the
case ended in ``BENCH FAIL (1 errors)`` (run with
``+verilator+error+limit+100``) with one expected verdict changed (``expected
tag 2133 status 0 address 0a90000b port 5d63, seen ... address 0a90001b``) and
with the read of RING_SIZE after the second changeover expecting 13
(``register read 048: expected 0000000d (mask ffffffff), seen 0000000c``).
``resets`` has not been run on the netlists.

Log clear behind a stalled log
------------------------------

``clearstall`` fills the log FIFO, its holding beats, the spine buffers and
the bank event queues with AWREADY held low (26 allocate events waiting in
the banks). It then changes the formula with LOG_ENABLE held at 1 and
releases the stall. The model logs the clear record after every earlier
event, and the bench checks that no record from before the clear follows it
in the ring.

The run failed on the RTL of the first full pass with 32 errors. The packer
took the pending clear ahead of every buffered event, while neither the bank
queues nor the spine buffers were emptied at a formula change, so the 26
waiting allocate records followed the clear (ring record 656). Each
initialisation now queues a marker in every bank behind the events from
before it, and the packer packs the clear once every bank's marker has come
(see the next section). The ports do not wait for the log. Only allocate
records wait in this case, and only the default queue depth runs it in the
bench list (the depth runner runs it at 8, 16 and 32).

Ports after a formula change
----------------------------

``clearready`` changes the formula while events wait for the log, and expects
both packet ports ready within 300 cycles of the answer to the ENABLE write
(bench action 0x40). At most one initialisation may be outstanding towards
the log, so a formula write answers SLVERR while a marker of the last
initialisation or its clear record has not yet passed the packer. The model
does not know this rule, and the case states the SLVERR answers itself. The
run has five parts:

* A log stopped by an error on its first burst, 686 allocations, and a
  formula change. A core reset comes while the markers and the clear record
  wait, and the configuration that follows must be taken.
* AWREADY held low, 680 allocations across the banks so that events wait in
  the spine buffers and bank queues, then the change. Inbound checks follow
  under the stall. A second formula write must answer SLVERR, and eight new
  allocations follow. The stall ends 500 cycles later, and a formula write
  is then taken again with its clear record between the old and new events.
* A 64 KiB ring whose first burst is answered SLVERR, 700 allocations, then
  the change. Checks are answered while the log stays stopped, and LOG_ENABLE
  is then cleared with the clear pending and set to restart the log. The next
  formula write is taken.
* An error stop as in the first part, then an initialisation with LOG_ENABLE
  clear and LOG_ENABLE set again one write later, while the markers still
  wait behind events from before. The ring is not read in that session. The
  formula write that follows is taken, and the clear record of the next
  change is checked in a new session.

The bench now also fails a record that the case places after a clear record
but that reaches the ring ahead of it. With the existing check of the records
before a clear, the clear must sit exactly between the events from before the
change and those of later mappings.

Each initialisation queues an all-zero marker event in every bank behind the
events from before it, and the packer holds a bank whose markers have all
come until the clear is packed. The marker, not ``init_done``, now orders the
clear record, so ``init_done`` rises when the 256 rows are written. Before
that change the run failed at every depth with ``ports not ready at cycle
1444, 300 cycles after asking (in 0 out 0)`` and then hung until its
watchdog. It now sees both ports ready 258 cycles after asking in every part.

Before the refusal was added, the second part failed at every depth with
``register write 024 <= c6480000 strobe 1111: expected response 2, seen 0``,
followed by results under the wrong formula. The other three parts pass on
that RTL as well. A marker left from an initialisation with LOG_ENABLE clear
is taken within six cycles of LOG_ENABLE being set in the fourth part at
every depth, because the new session empties the FIFO. A formula write needs
at least two more register writes (24 cycles), so the case cannot place one
while such a marker waits.

Clear record across a LOG_ENABLE toggle
---------------------------------------

``clearowed`` changes the formula while events wait for the log and opens a
new ring before those events have reached the packer. A reader replays a
ring as allocate adds, release removes and clear wipes, so a ring that holds
allocate records from before the change with no clear record after them shows
mappings that do not exist. The run uses a 64 KiB ring at 0x100000 and has
four parts:

* AWREADY and WREADY held low, 640 allocations one a cycle with the banks in
  turn, and a formula change with LOG_ENABLE held at 1. Once the ports are
  open, CONTROL 1 and the next write, CONTROL 3, open a new ring while the
  events, the markers and the clear record still wait. The stall then ends
  and 30 allocations of other subscribers follow.
* The same with the log stopped by SLVERR on its first burst, and the
  documented recovery (CONTROL 1, IRQ_STATUS 1, CONTROL 3).
* A formula write followed by CONTROL 1, so the initialisation logs no clear
  record, and CONTROL 3 with the next write while the markers still wait.
  None of the events ahead of the markers may reach the new ring.
* A last formula change, whose clear record is checked against the model.

Bench action 0x49 holds AWREADY and WREADY low unless the oldest outbound
request has waited more than 40 cycles for its result. The log then moves
only as far as the allocation credits need, so every answer comes before the
formula write and the bank queues are full at every depth (4, 12 and 28
events at depths 8, 16 and 32).

Action 0x48 arms a watch for one ring. A ring opened while a clear record is
awaited then keeps the bench's allocation queues, so the records from before
the change are paired with their results. The bench fails a record of a later
mapping that follows records from before the change with no clear record
between, a record from before the change after one of a later mapping, and a
clear record after a later mapping. When the watch ends, after the ring has
been read, it fails if records from before the change were read with no clear
record after them. A clear record dropped together with every event ahead of
it is accepted, as the interface allows. In the third part a waiting event
that reaches the new ring is an allocation record that matches no result,
which the bench already fails.

An AW that is still waiting when LOG_ENABLE is set again now belongs to the
closed ring. The bench used to count it as the first burst of the new ring,
and this run is the first to leave one waiting.

Before the mend the packer gave up the owed clear record as soon as
LOG_ENABLE was cleared, while the events ahead of the markers could still
reach the next ring. The packer now drops those events together with the
clear record, as it does for an initialisation that logs no clear record
(next section).

.. list-table:: ``clearowed`` before and after the mend
   :header-rows: 1
   :widths: 10 55 35

   * - depth
     - before
     - after
   * - 8
     - passes, because every waiting event is dropped before the new ring
       opens
     - passes
   * - 16
     - fails in the second part, ``log record 3 at 0000100018 (type 1 delta
       21 subscriber 96 ...): record of a mapping made after the ENABLE at
       core cycle 4198 follows 2 records from before it with no clear record
       between``
     - passes
   * - 32
     - fails in all three parts, with 72 and 2 records from before the
       change and no clear record in the first two, and ``72 allocation
       records match no result`` in the third
     - passes

The run cannot fail at a depth of 8, since the packer drops every waiting
event within the one register write between CONTROL 1 and CONTROL 3.

Ring closed again while a clear record is owed
----------------------------------------------

``clearreclose`` opens a new ring while the clear record of a formula change
is owed, as ``clearowed`` does, and closes it again with CONTROL 1 before
every marker has come. A closed ring keeps the events it took, so it must
not hold allocate records from before the change unless the clear record
follows them. The run uses a 64 KiB ring at 0x100000 and has five parts:

* The log is held with action 0x49, and 640 allocations and a formula change
  with LOG_ENABLE held at 1 follow. 10 and 100 cycles after the ports open,
  CONTROL 1 and CONTROL 3 open a new ring, AWREADY and WREADY are freed as
  CONTROL 3 is answered, and CONTROL 1 is taken 14 cycles after CONTROL 3.
* The same with the log stopped by SLVERR on its first burst and the
  documented recovery (CONTROL 1, IRQ_STATUS 1, CONTROL 3), then CONTROL 1.
  The bursts sent ahead of the error take events of their own, so 690
  allocations are needed to fill the queues.
* Two rings are opened and closed back to back before the last marker has
  come. The first ring's padded burst is not yet issued when the second
  opens, so it is dropped with the other unissued beats.
* A ring is closed as in the first part, and the next opens 40 cycles
  later. By then the closed ring's padded burst has been sent and the
  markers have come, but the write response has not.
* A last formula change, whose clear record is checked against the model.

Each of the first four parts ends with a ring of 30 allocations of new
subscribers, which is read in full.

The reader stops at every CONTROL 3 that sets LOG_ENABLE. A closed ring
whose write response comes after the next ring has opened is therefore
never read, and action 0x48 cannot judge it. Action 0x50 arms a second watch
that decodes every ring opened after the formula change from its beats as
they are written. A record counts as from before the change when its slot
had an allocation without a record at the ENABLE. When the watch ends it
fails any ring that holds such records with no clear record after them.

Before the mend the packer kept the clear record owed while LOG_ENABLE was
low and packed the waiting events into the reopened ring. When that ring was
closed before the markers had come, the clear record was lost to it. Now,
once LOG_ENABLE is cleared while markers are owed, the clear record is
dropped together with every event ahead of the markers, also after
LOG_ENABLE is set again.

.. list-table:: ``clearreclose`` before and after the mend
   :header-rows: 1
   :widths: 10 55 35

   * - depth
     - before
     - after
   * - 8
     - passes, no ring is opened while the clear record is owed
     - passes
   * - 16
     - passes, no ring is opened while the clear record is owed
     - passes
   * - 32
     - fails in the first four parts, first with ``log at cycle 2398: 23
       records from before the formula change of core cycle 1732 with no
       clear record after them``. The fourth part fails through action 0x50
       alone, with ``owed rings: ring 1 opened after the ENABLE at core
       cycle 12106 holds 23 allocate records from before the formula change
       with no clear record after them``
     - passes, no record from before the change and no clear record in
       any reopened ring

The run cannot fail at depths 8 and 16. There the held log has already
drained the bank queues and the log buffers when the ENABLE is written, so
the markers come at once. At a depth of 8 it could not fail in any case.
The queues and buffers hold at most 32 events, and the packer drops two a
cycle in the ten cycles between CONTROL 1 and CONTROL 3, so a reopened ring
takes the rest and the clear record before the next write can close it.
Like ``clearowed``, the run is only in the depth runner.

Stacked hairpins
----------------

``hairpinstack`` floods the first mapping SRAM of bank 0 with a check every
cycle and sends stacks of one to four hairpin checks into it from the other
banks, back to back. Bench action 0x41 takes the next results of the stack
and fails the k-th when it is more than 23 + 2k cycles late against the
nominal 12. ``in_req_ready`` must never be low for two cycles in a row.

.. list-table::
   :header-rows: 1

   * - stack of 4
     - cycles late before
     - cycles late after
     - limit
   * - first
     - 25
     - 25
     - 25
   * - second
     - 50
     - 26
     - 27
   * - third
     - 75
     - 27
     - 29
   * - fourth
     - 100
     - 28
     - 31

Before the change one wait counter served the head of the hairpin queue and
restarted at every grant, so each check behind it began to count only when
it reached the head. Every queue entry now counts its own wait from its
arrival.

The bench lists hold 12 runs, the most that sign-off takes, so
``clearready``, ``clearowed`` and ``hairpinstack`` run only in the depth
runner, at event queue depths 8, 16 and 32.

Short log timeouts
------------------

The packer pads a partial burst once LOG_TIMEOUT cycles have passed in which
no record was packed and none waited for it. A nonzero LOG_TIMEOUT below 7
acts as 7 (``MIN_LOG_TIMEOUT``). Before the mend the count also ran while
events waited behind a pad. With a short timeout nearly every burst was then
padded, the event queues filled behind the pads and held back the allocation
credits, and the spine took less than half the outbound requests offered.

``timeoutrate`` runs three phases at each LOG_TIMEOUT of 1, 2, 3, 4 and 7,
with a 4 MiB ring, AWREADY, WREADY and responses prompt and the stamp bound
checked throughout. The banks are emptied by a formula change between
phases.

* Full load. One outbound request and one inbound check every cycle for
  4,000 cycles, uniform over subscribers and without hairpins. The checks go
  to offsets 60 to 63 and to pairs that are not ours, so their verdicts do
  not depend on the ports' timing. ``FIGURE alloc_rate_2`` must reach 0.95
  requests a cycle.
* One bank. 600 allocations into bank 3 through its 128 bitmap rows in turn.
  ``FIGURE alloc_rate_3`` is counted after the first 128 requests, as in
  ``alloc``, and must reach 0.50.
* Mixed traffic. 300 runs of 1 to 16 requests to random subscribers, one to
  three cycles apart, with gaps of up to 40 cycles between runs, then a
  settled log.

The interface specification gives lower rates at an event queue depth of 8
(about 0.4 allocations a cycle and about 0.84 outbound requests a cycle).
Bench action 0x4C sets a second floor for the next rate window, which a
build at a depth of 8 or less uses instead. The case sets 0.80 for the full
load and 0.39 for one bank, because a depth of 8 gives exactly 0.400 there.

.. list-table:: ``timeoutrate`` figures at LOG_TIMEOUT 1, 2, 3, 4 and 7
   :header-rows: 1

   * - depth
     - ``alloc_rate_2`` before
     - ``alloc_rate_3`` before
     - ``alloc_rate_2`` after
     - ``alloc_rate_3`` after
   * - 8
     - 0.430, 0.460, 0.471, 0.475, 0.834
     - 0.118, 0.118, 0.148, 0.235, 0.400
     - 0.836, 0.835, 0.835, 0.838, 0.834
     - 0.400 at each
   * - 16
     - 0.451, 0.479, 0.483, 0.502, 0.989
     - 0.118, 0.118, 0.146, 0.503, 0.503
     - 0.989, 0.991, 0.992, 0.991, 0.989
     - 0.503 at each
   * - 32
     - 0.473, 0.489, 0.485, 0.498, 0.989
     - 0.118, 0.118, 0.148, 0.503, 0.503
     - 0.989, 0.991, 0.992, 0.991, 0.989
     - 0.503 at each

Before the mend the run failed at every depth, first on the stamp bound
(``stamp 483 trails the result ... by more than 33 cycles`` at a depth of
8), with 6,315, 10,347 and 12,057 records over the bound at depths 8, 16
and 32. It passes at all three depths after the mend. Like ``clearready``
and ``hairpinstack``, it runs only in the depth runner.

The minimum of 7 comes from a sweep of LOG_TIMEOUT 1 to 24 and 0 at depths
8, 16 and 32 with the mended packer and no minimum. Every value from 7 up met
both rates. Below it, a gap in one bank's events still reaches the timeout,
and the pad then holds the packer for up to 16 cycles.

.. list-table:: Sweep at a depth of 8 without a minimum
   :header-rows: 1

   * - LOG_TIMEOUT
     - full load
     - one bank
     - largest stamp trail of the three phases (bound 33)
   * - 1
     - 0.641
     - 0.118
     - 54
   * - 2
     - 0.764
     - 0.118
     - 50
   * - 3
     - 0.774
     - 0.147
     - 47
   * - 4
     - 0.819
     - 0.235
     - 32
   * - 5
     - 0.823
     - 0.235
     - 37
   * - 6
     - 0.842
     - 0.266
     - 37
   * - 7
     - 0.833
     - 0.400
     - 23
   * - 0
     - 0.843
     - 0.400
     - 3

At depths 16 and 32 the one-bank phase stayed at 0.118 to 0.148 up to
LOG_TIMEOUT 3 and reached 0.503 from 4 up.

Two findings remain open:

* A pad could start in the cycle that an event arrived, whatever the
  timeout. Mixed traffic at a depth of 8 exceeded the bench's bound of 33
  with LOG_TIMEOUT 10, 13 and 24, each on one of seven seeds (largest trail
  48). The timeout now pads nothing in a cycle in which a record waits (next
  section), and those seeded runs have not been repeated since. The case
  runs its mixed phase only at values that act as 7.
* With LOG_TIMEOUT 20 on two of seven seeds, and from 24 up on every seed,
  mixed traffic fails the bench's padding rule (``burst 6 padded at cycle 987: expected no padding before 24 cycles
  after the last record at 967``), with the RTL before the mend as well. The
  cause was not traced.

Log packer rate
---------------

The packer fills each beat in one of three entries, which it uses in turn,
and the FIFO takes finished beats in cycles that W leaves free. With W
prompt the FIFO reads the 16 beats of a burst in a row. A burst is issued two
cycles after the beat that completes it is written, so the entry being filled
already holds six records when the reads start. Without a lead beat the FIFO
took no beat until the reads were done, all three entries were full 9 cycles
in, and the packer stopped for up to 8 cycles. The FIFO now parks the first
beat of each burst and holds it back from W for a cycle, and then keeps one
beat parked with the macro output full until a packer beat is written during
the burst. The packer stops for up to 5 cycles.

``packerrate`` offers one outbound request and one inbound check every cycle
for 60,000 cycles, uniform over subscribers, protocols and offsets and
without hairpins. The ring is 4 MiB and read per burst, AWREADY, WREADY and
the responses are prompt and LOG_TIMEOUT is 0. AGE_INTERVAL 4 and AGE_LIMIT 1
expire every mapping at the ager's next visit to its row, so events reach the
packer at two a cycle. The model has no ager, so results, verdicts and
records are held to the bench's own rules only. Bench action 0x58 measures
from cycle 40,000 to 60,000, once the expiries keep pace with the
allocations. It prints the outbound rate (``FIGURE alloc_rate_4``) and the
records written to the ring a cycle (``FIGURE log_record_rate``), and fails
the run when either is below the floor of the build's event queue depth. The
floors lie between the rates without the lead beat and with it.

.. list-table:: ``packerrate`` over cycles 40,000 to 60,000
   :header-rows: 1

   * - depth
     - outbound floor
     - outbound before
     - outbound after
     - records floor
     - records before
     - records after
     - stop a burst before
     - stop a burst after
   * - 8
     - 0.720
     - 0.714
     - 0.737
     - 1.44
     - 1.427
     - 1.466
     - 3.8
     - 1.1
   * - 16
     - 0.925
     - 0.881
     - 0.932
     - 1.82
     - 1.760
     - 1.837
     - 7.8
     - 4.7
   * - 32
     - 0.930
     - 0.880
     - 0.941
     - 1.83
     - 1.776
     - 1.850
     - 8.0
     - 4.9

The stops are cycles in which a record waited and the packer had no free
entry, counted in a scratch build of the bench that looked into the packer.
At depths 16 and 32 the longest stop was 8 cycles before the lead beat and 5
after, and at depth 16 216 of the 286 stops after it took 5 cycles. The
seventeen cycles of reads and the write end with the entries full for four of
them, and the entry is freed in the cycle after the write. At a depth of 8
the bank queues limit the rate as well, and the packer often has room but
fewer than two records.

The raised case fails on the RTL before the lead beat at all three depths on
the record floor, which the bench checks first (``log_record_rate: expected
at least 1.82 records a cycle, seen 1.7599`` at depth 16). A copy of the case
with the record floors at 0 failed on the outbound floor at all three depths
(``alloc_rate_4: expected 0.925 to 1.000 requests a cycle, seen 0.8809``).
Both pass after the mend. Over seeds 34 (the case), 35 and 36 the mended RTL
gave these rates.

.. list-table:: ``packerrate`` after the mend, seeds 34 to 36
   :header-rows: 1

   * - depth
     - outbound
     - records
   * - 8
     - 0.726 to 0.737
     - 1.459 to 1.466
   * - 16
     - 0.929 to 0.934
     - 1.834 to 1.837
   * - 32
     - 0.936 to 0.944
     - 1.843 to 1.850

The outbound floors thus keep margins of 0.004 to 0.017 and the record floors
0.013 to 0.026. The plan asks for near 0.94 outbound requests a cycle at
depths 16 and 32, and the floor at 16 sits at 0.925 to keep a margin over
seed 36.

The lead beat also shortens the drain after a stall. ``fifostall``'s largest
excess over the stamp bound plus the stall, over its four stalls, went from
51, 51 and 64 cycles at depths 8, 16 and 32 to 28, 39 and 61, against its
limit of 70. The bench's stamp check already counts four cycles for a single
burst end (5 + 2 x (depth + 4) + 4), which is tighter than the interface
specification's 4E at depth 32, and passes in every case at depths 8, 16 and
32.

The packer keeps the plan's assembly register and two holding registers, and
the FIFO its two park registers. Two findings remain open:

* The stop of up to 5 cycles a burst end is a cycle over the plan's four.
  Reading a complete burst before its AW is issued would start the reads up
  to two cycles earlier. It was not tried, because beats read ahead of the
  issue would have to be dropped when a new session starts.
* A fourth entry was tried before the lead beat. A scratch build with four
  entries stopped 3.7 cycles a burst and gave 1.86 records and 0.951 outbound
  requests a cycle at a depth of 32, 0.947 at 16 and 0.738 at 8. It failed
  ``timeoutrate`` at a depth of 8 on the bench's stamp bound (``stamp 16146
  trails the result ... by more than 33 cycles``), which was not traced, and
  the bench's rule that a beat is stamped no earlier than the W of the beat
  69 places before it, which assumes two packer entries besides the one
  being filled. It was not adopted.

With the stamp bound checked, an earlier form of the case exceeded the
bench's bound at a depth of 32 with two and with three entries, on records of
the drain after the window (trails of 84 to 91 cycles, bench bound 81). The
case does not check the stamp bound. A scratch copy of it that does passed at
depths 16 and 32 with the lead beat, drain included. The RTL before the lead
beat met that check up to the end of the window, where the copy's rate floors
stop the run.

Before the timeout was gated, ``timeoutrate`` failed at a depth of 8 with
three entries (``stamp 16153 trails the result at core cycle 16114 by more
than 33 cycles``). A timeout pad began in the cycle that an event of bank 1
arrived, and the FLUSH of the phase's settle then padded a second burst
while that bank's events still waited. The timeout now pads nothing in a
cycle in which a record waits, and the run passes at depths 8, 16 and 32.

Four-state check
----------------

``make xcheck`` runs the RTL top in Icarus from an all-X start, both resets at
their minimum length, once with the idle data inputs at 0 and once with every
idle data input X (``in_req_data``, ``out_req_data``, ``log_bresp``,
``lite_awaddr``, ``lite_wdata``, ``lite_wstrb``, ``lite_araddr`` and
``scan_in``). For 600 cycles after reset the testbench watches the 13 control
outputs of the top, the 13 ``lookup_index`` pins of each bank and the
``ce_in`` and ``we_in`` pins of the 36 SRAM macros in the banks (eight
mapping macros and the bitmap macro in each). None of them may be X in either
run. From time 0, through the resets, it also reads the 40 ``scan_out`` bits
at every falling edge of ``clk``: until the chains are stitched each reads 0
(Hiunchuli-CGN interface, top ports), so a bit that reads X, Z or 1 fails.
The width of 40 is written in the testbench, not taken from the RTL's
package. Both runs pass 22 of 22 on the current RTL (the 13 outputs, the
index pins and the enables of each of the four banks, and ``scan_out``).

The scan outputs are checked here because no other check can see an
undriven one: the two-state bench of sign-off and its gate-level runs read
an undriven output as 0, and the flow's stitching drives every ``scan_out``
bit from its chain. Both the four-state check and its failing copies run in
CI (``make ci-xcheck``).

The testbench names the macros one by one, as they appear in the flattened
Verilog. ``scripts/xcheck.sh`` lists every macro instance of a bank in that
Verilog and refuses the run if the testbench leaves one out, so a macro added
to the bank cannot go unwatched. The RTL's immediate assertions are written
out with it, and a failed assertion also fails the run.

``make xcheck-test`` must see the check fail in each of the cases below.

.. list-table:: Failing cases of the four-state check
   :header-rows: 1

   * - case
     - idle data
     - must fail on
     - seen
   * - ``rst_n`` held one cycle
     - 0
     - any watched signal
     - ``out_result_valid``, ``log_awvalid``, ``log_wvalid``
   * - write response valid register without its reset
     - 0
     - ``lite_bvalid``
     - ``lite_bvalid`` from cycle 0
   * - hairpin index ungated
     - X
     - ``out_result_valid``
     - ``out_result_valid`` in cycle 272, 18 of 18 enables X in each bank
       from cycle 259
   * - held row without its reset, as in release 1.5
     - 0
     - a macro ``ce_in`` or ``we_in``
     - 16 of 18 enables X in each bank from cycle 259
   * - lookup index ungated
     - X
     - the ``lookup_index`` pins
     - 13 of 13 index pins X in each bank from cycle 0, 8 of 18 enables X
       from cycle 259, 2,388 failed assertions
   * - the package giving 39 scan chains, so that ``scan_out[39]`` has no
       driver
     - 0
     - ``scan_out`` bit 39 alone
     - bit 39 X in 607 of 607 cycles from cycle 0
   * - testbench without mapping macro 7 of bank 3
     - 0
     - that macro, before the simulation
     - its ``ce_in`` and ``we_in`` named

The RTL cases are patches in ``tests/xcheck/`` applied to a copy of ``rtl/``.
With idle data X, release 1.5's RTL gives the same 16 of 18 enables as with
idle data 0.

With idle data X, ``out_result_valid`` once read X for one cycle at cycle 272
after reset. The outbound pipe sent its stage-3 registers out as the hairpin
index every cycle, even with ``hairpin_valid`` low. Each bank decodes its
hairpin request as ``8'(hairpin_request && !init_active) << hairpin_row[10:8]``,
which is 0 in silicon whatever the row, but all X in simulation for an X
shift amount, and the X ran through the bank's grant, update and allocator
stages back to the completion buffer. So it was simulation pessimism, not a
result that silicon could assert unrequested: a two-state run with random idle
data on six seeds gave the same 13 control outputs cycle by cycle as the
zero-data run. The outbound pipe zeroes the index unless a check is launched
(commit 5117ecb). The lookup index of the inbound pipe was ungated in the same
way up to release 1.4.1 and left the banks' SRAM enables X with idle data X,
which no control output showed. Release 1.5 gated it at each bank's pins by
an ECO (the ECO note, section "Lookup index gating"), and the bank pins have
been watched since then.

Bank pins and macro enables
---------------------------

**Lookup index gate.** ``cgn_link`` drives each bank's ``lookup_index`` pins
with its launch register ANDed with ``bank_lookup_valid``, so the pins are
zero unless a lookup is launched. The bank decodes its lookup macro from the
pins in every cycle, and an X index made every enable X in simulation. The
gate also keeps the pins of an idle bank still. In release 1.5's sign-off, on
the workload's activity, the index pins toggled 0.129 times a cycle against
0.446 before the gate. The logic is that
of release 1.5's ECO, which was made on the finished top.

**Lookup index assertion.** Each bank's index pins must be zero while its
``lookup_valid`` pin is low. The sign-off's bench may not reach inside the
design, so the rule is an immediate assertion in ``cgn_top`` at each bank's
pins, checked from the end of the core reset. Every bench run evaluates it,
and the four-state check counts its failures. With release 1.4.1's link and
the assertion, the workload and resets runs stopped on it in their first
cycles.

**Held row reset.** The enables had a second source of X, inside the bank.
``held_row`` in ``cgn_bank_update`` had no reset and reaches the access
arbiter as ``write_row`` while ``write_request`` is low, and the arbiter
decodes ``8'(write_request && !init_active) << write_row[10:8]``. That is the
same shift of a zero by an X, so from the end of initialisation (cycle 259)
the eight mapping macros of every bank read X on ``ce_in`` and ``we_in`` in
RTL simulation, while the gates compute 0. The bitmap macro was not affected.

We tried two fixes: a synchronous reset of ``held_row``, and the write macro
gated with ``write_request`` in the arbiter before the shift. Both pass the
four-state check 21 of 21 in both runs. Each was synthesised as ``make
bank-synth`` does, with cells and flops counted as in ``make bank-depths``
(the cells include the nine macros).

.. list-table:: Bank synthesis with each fix
   :header-rows: 1

   * - bank
     - cells
     - flops
     - area (um\ :sup:`2`)
   * - release 1.5, no fix
     - 19,163
     - 3,761
     - 2,708.599
   * - ``held_row`` reset
     - 19,005
     - 3,761
     - 2,708.629
   * - write macro gated
     - 19,110
     - 3,761
     - 2,714.096

We kept the reset, which gives the smaller netlist in cells and in area. The
flop count does not change because the reset is synchronous and is made of
logic ahead of the flops. Note that the differences are within the spread
of the logic optimisation. The reset adds logic ahead of 11 flops, yet that
netlist has 158 cells fewer than release 1.5's, so the choice rests on one
synthesis of each and says little about the placed bank.

Closing phase
-------------

After the last sync point of every run, each bank in turn takes back-to-back
requests of one subscriber from idle. The bench stops the ager (AGE_INTERVAL
0), waits for the log to go quiet and for 200 more cycles, and picks a bitmap
row that holds no mapping by its own count. It then sends a whole block of
64, or ten requests where every row of the bank is in use. The first ten must
be taken one a cycle (seven at an event queue depth of 8), the block of 64 at
0.62 a cycle or more (0.40 at a depth of 8), and the offsets must be the
lowest free ones in order. The interface specification gives at most 103
cycles for a whole block, and the RTL takes every block in 102 cycles
(0.6275).

Before each bank's burst the log must be quiet for 64 cycles, and where
LOG_TIMEOUT is set the partial burst is flushed first. Without the flush,
``timeoutrate`` at a depth of 16 gave bank 1 its block in 106 cycles
(0.6038). The padded burst that the timeout started behind bank 0's requests
held the packer, and bank 1's waiting events took its allocation credits.

The phase is skipped, with a line ``closing phase not run`` giving the
reason, while ENABLE is clear, a reset, a clear record or a formula change is
pending, the log is held, stalled or full, or no bank has a row with ten free
offsets. Of the bench list only ``fullload`` skips it, for the last reason.

Every mapped result must also carry no offset above the lowest one that the
bench holds free in its row. The bench keeps a mapping until a clear or a
parity drop, also after its release record, so its free offsets are a subset
of the bank's and the rule holds under expiry.

With slot-write entry 6 waiting on a read of its own row (listed under
"Mutants no run catches"), ``flood`` leaves the entry held, and bank 0 takes
its block in 115 cycles (0.5565), so the run fails. The sign-off's mutation
check of the bank then catches 26 of 30 in its full draw and 18 of 20 in
control logic, and ``flood`` catches this mutant. Row 6 of the write-back
buffer is still not reached. A row is written back in every cycle that stage
5 is idle, and in a scratch build that read the bank's buffer, rounds over
eight rows of one bank held at most five rows at once, and at most three
with a repeated row between them.

What the bench does not check
-----------------------------

* Parity is exercised only through the SRAM model of the parity runs, one
  bit at a time in the mapping SRAMs. A corrupted bitmap SRAM, log FIFO or
  held row is not made.
* Dropped refreshes need an overfull refresh queue, which depends on timing
  that the specification leaves free. The counter is read and checked to be
  0, including in ``flood``, where four distinct refreshes fill the queue.
* The 32-bit issued and acknowledged counts cannot be brought near their wrap
  from the ports (that takes 2\ :sup:`32` bytes of log). Only the narrow beat
  counters wrap.
* The event queue depths other than 32 are run only by the depth builds,
  which are not in the bench list and run on the RTL only. The last four
  entries of a bank's queue fill only with the ager's events while the log is
  stalled, and no run makes that happen.
* Where the order is free, for example a check against an expiry of its slot,
  the bench accepts either outcome and does not check which one the design
  chose.
* Scan is not exercised here. ``scan_en`` and ``scan_in`` are held at 0, and
  ``scan_out`` is not compared: on the routed netlist it carries each chain's
  last register, and Verilator reads an undriven bit as 0. The four-state
  check holds the RTL's ``scan_out`` at 0 (below).

Unreached code
--------------

The runs together reach every line and branch of the RTL except the ones
below. No sequence at the ports leads to them, so they are left to coverage
exclusions rather than to more traffic.

* ``cgn_bank_lane``, lines 200 and 201 (the parity-error verdict), and
  ``cgn_bank_update``, line 395 (the parity-drop event type). Both need a slot
  with bad parity, and every slot the design writes has good parity.
* ``cgn_bank_counters``, line 64 (the ``default`` arm of the counter select).
  The register block loads the select only for counters 0 to 4 and answers
  offsets 5 to 7 with DECERR itself, so the arm can only be reached from the
  select's power-up value, which has no reset.
* ``cgn_inbound_pipe``, lines 223 and 224 (the pending guard count held at
  15). An access starves only behind a lookup or a hairpin read of its macro
  in every cycle, and the two lanes carry one of each per cycle, so at most
  two banks starve at once. Each waiting access raises one guard request and
  no further one until it is served, so only a few requests are ever pending.

Mutants no run catches
----------------------

Four mutants of the top-level draw survive every run. For the first three
no test of reasonable length exists, and the fourth has no test yet.

* Bit 3 of the spine's 6-bit allocation credit count of a bank, stuck at 0.
  A bank grants at most seven credits, so the count never reaches 8.
* Bit 26 of a bank's 32-bit allocation counter, stuck at 0. Reaching it
  takes 2\ :sup:`26` allocations.
* The load of the eighth row of a bank's write-back buffer, stuck off.
  Credits reserve at most seven rows, and a returned offset takes the eighth
  only if the other seven are all valid when it reaches the buffer. That
  needs every committed row to be in the buffer already, so no allocation
  can follow the returned offset into stage 5. The idle cycle after it then
  writes a row back before the returned offset arrives, and the eighth row
  is never loaded.
* ``!loaded_valid`` stuck at 0 in the update engine's read request of a
  bank, so that a read also waits while the loaded stage is empty but the
  held stage is full. Updates then start later, which changes no result or
  record, only when the next credit comes. No run measures the update
  engine's rate in that state.

The bank's own draw is simulated in ``u_bank0`` and leaves four survivors in
``release_28``, 26 of 30 caught against the 26 needed.

* Bit 27 of a 32-bit bank counter, inverted in its adder. Reaching it takes
  2\ :sup:`27` events.
* Bit 4 of the update read's wait counter, inverted at its output. The
  counter then runs through the values 0 to 62 in another order but still
  first reads 63 after 63 cycles of waiting, so the guard fires in the same
  cycle. The mutant is equivalent, but the proof does not finish in time.
* Bit 3 of the allocator's count of allocations in flight, stuck at 0 on its
  next value. A credit reserves one of the seven write-back rows open to
  credits, so the count never exceeds 7, and the reset and the
  initialisation clear it together with the pipeline that would decrement
  it.
* Bit 8 of write-back row 6 lost in the bypass. Row 6 is loaded only while
  six other rows are buffered, and the bit then counts only if a later
  allocation or release of the same bitmap row hits row 6 while offset 8 is
  the lowest free one. No run builds that sequence yet.

Bit 6 of the update engine's ``write_blocked``, inverted, makes slot-write
entry 6 wait for a read of its own row, and lookups still see the entry
through the lane's forwarding. The last phases of ``flood`` caught it in
release 1.5, and it survived in ``release_27``. A build with the mutant
written into the RTL showed where: ``flood`` failed at commit ``6416b35`` and
passed at ``881986f``, whose per-entry hairpin wait counts changed the
flood's arbitration, and the stuck entry then only costs a credit. The
closing phase catches it in ``flood`` by the block rate.

The last phases of ``flood`` were added for that mutant and two others of the
draw: a hairpin wait of exactly 15 that raises the guard anyway, and a
refresh queue whose duplicate test ignores entry 2.

Running
-------

The cases are generated with ``python3 tests/make_cases.py [RUN ...]``, which
needs the model in ``model/``. The bench is built with Verilator from the
project root and run once per run name, for example::

    verilator --binary --timing -j 4 --top-module cgn_top_tb rtl/cgn_pkg.sv \
        <other rtl/*.sv> macros/*.v <ICG cell model> tb/cgn_tb_pkg.sv tb/cgn_top_tb.sv
    obj_dir/Vcgn_top_tb +test=workload +period_ns=1

A passing run ends with the line ``BENCH PASS``. Every failed check reports
the expected and the seen value through ``$error``.
