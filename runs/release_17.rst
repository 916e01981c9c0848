release_17: candidate with the earlier SRAM clock (not a release)
==================================================================

``make signoff`` ran once in a fresh clone of commit ``34fdba6`` beside the
locked project files, with ``build/`` linked to an empty folder, at the
pinned thread counts, from 15:25 to 17:53. Nothing was stopped, rerun or run
by hand. Against release 1.4 (``bc18933``) the commit adds two changes that
had been tried on branches: the bank's SRAM trunk targets of
``bank_sram_1`` and ``bank_sram_2`` (``g_map[0..3]`` and ``u_bitmap`` aimed
30 ps before the flops' mean) and routing only the changed nets in the repair
after routing (``top_eco_7``, ``bank_eco_1``). ``make signoff`` ended with
status 2.

::

   SIGNOFF PASS cgn_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cgn_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/FF: 18 pins over; worst _21295_/A 0.3299 ns (at most 0.32), _20887_/A 0.3298 ns (at most 0.32)
   FAIL clk skew: 120.5 ps (418.9 to 539.4), limit 100 ps
   own-checks: 4 passed, 1 failed
   scan-shift: 46 passed, 0 failed
   xcheck runs: 2 passed, 0 failed

Results
-------

=====================================  ======================  ======================
figure                                 ``release_16``          ``release_17``
=====================================  ======================  ======================
bank sign-off                          PASS                    PASS
bank setup SS, hold FF                 +15.4 ps, +7.5 ps       +19.1 ps, +8.1 ps
bank hold cells (SRAM inputs)          627 (143)               544 (69)
bank cells, cell area                  21,059, 3,314.3 um2     20,985, 3,308.2 um2
bank power                             55.64 mW                55.65 mW
top sign-off                           PASS                    FAIL (pin slew)
top setup SS, hold FF, hold SS         +7.8, +7.1, +23.0 ps    +13.1, +0.2, +15.5 ps
top clock skew, port skew              65.3 ps, 35.0 ps        98.5 ps, 42.1 ps
top power (clock)                      247.00 mW (4.59 mW)     246.97 mW (4.50 mW)
flat hold FF func, shift               +4.7 ps, +4.7 ps        +0.2 ps, +5.7 ps
flat ``clk`` insertion, skew           549.1 ps, 74.9 ps       539.4 ps, 120.5 ps
=====================================  ======================  ======================

Causes
------

Pin slew. ``net3975``, a BUFx10 (``place3985``) driving 85 loads in the
completion buffer, read 313 ps at every pin on the repair's own extraction
and 329.9 ps at sign-off's FF corner, against 320 ps. The flow's only margin
on data pin slew was the global route stage's 30%, and nothing after routing
looked at it. Commit ``d82e347`` adds a data pin slew target of 280 ps to the
top's repair after routing: a net over it gets a twin of its buffer driver
at the far half of its loads. Run on this build's routed top, it found two
nets (``net3975`` and ``net4004``, 108 loads) and twinned both; that trial
was stopped in its detailed route, so its sign-off was not run.

Flat ``clk`` skew. Every sink shares the trunk from the ``clk`` pin to the
tap. Routed, the wire from ``clkbuf_trunk_0`` to ``clkbuf_trunk_1`` took
16.5 ps at SS against 40.8 ps in ``release_16``, and the tap's output came
42.3 ps earlier (160.8 against 203.1 ps). The tree stage's estimates of the
two builds were within 2 ps of each other at the bank pins (249 and 251 ps)
and 20 ps apart after global route (245 and 266 ps),
so the difference is in how the trunk was routed. The clock nets may take
any layer from M4 to M7, and nothing holds the trunk to one of them. The
early sinks followed the trunk: the banks' ``g_map[4..7]`` at 433 to 447 ps
and the high FIFO macro at 418.9 ps, which the tree stage had fed from a
clock gate buffer instead of a slice and already put 21 ps before the
window. The late sinks did not: ``u_registers.share_shift[0]`` and ``[2]``
ended at 539.4 ps, 23.6 ps after every other sink, behind the repair's
SLVT twin of the ``share_clk`` leaf, the class of miss that ``release_15``
had. The bank's SRAM target moved its earliest SRAM by about 1.5 ps at SS
(finding AH), which is small against the trunk's 42 ps.

Hold at FF. The top ended at +0.2 ps at ``formula_near[25]``, launched from
``u_registers.subscriber_mask[0]`` behind the same ``share_clk`` twin
(278 ps) and captured 47 ps later. The repair had timed the twin's net on
placement estimates.

Other results
-------------

- Two builds of this commit matched from synthesis to the final top byte
  for byte: a second build of the top (``rep1``) beside this one, on this
  run's bank views, wrote the same databases and netlist from ``1_synth.v``
  to ``6_final.odb`` (the SPEF differs only in its date). This run's bank
  matched ``bank_sram_2``'s from synthesis to routing and ``bank_eco_1``'s
  from the repair on.
- ``hold_error.py`` on this bank (finding AJ): the SRAM inputs' error at the
  tree stage is -9.1 ps on average, +11.9 ps at the 95th percentile and
  +31.4 ps at most (optimistic), against -11.3, +8.6 and +31.4 ps in
  ``release_12``.

Decision
--------

This build is not a release. Commit ``60f2466`` takes the bank's SRAM trunk
targets back to release 1.4's, since the flat window could not be judged on
a top whose trunk moved by 42 ps, and ``44ab83a`` keeps the bank's full
reroute after its repair, so that the next build's bank and top up to
routing repeat ``release_16``'s, and only the top routes changed nets.
