top_clock_2: clock balance after routing
========================================

Trial 6 of ``top_clock_1`` was routed without a violation, and its extracted
clock put the spine's flops over 110 ps, against 74 ps at the tree stage::

   CLOCKS stage 4_cts           ... clk_flat_estimate_insertion_ps 549.6 clk_flat_estimate_skew_ps 88.9 clk_register_skew_ps 73.6
   CLOCKS stage 5_2_eco_before  ... clk_flat_estimate_insertion_ps 567.9 clk_flat_estimate_skew_ps 109.7 clk_register_skew_ps 109.7

The earliest 1,450 flops (``u_log.g_bank``, ``g_link``, ``u_registers``) sat
at 458 to 480 ps. They hang on the distribution's long wires, which the
placement estimate takes as M5 at 19 ohm/um and the router put on the upper
layers. The packer's delayed branches came out 18 ps later, at up to
568 ps.

Fix
---

The repair after routing now balances the clock on extracted parasitics
before it repairs timing (``balance_routed_clock`` in
``flow/cgn_top/clocks.tcl``, called from ``flow/common/eco.tcl``). Each leaf
whose earliest flop lies more than 90 ps ahead of the latest sink through
both levels gets BUFx4 delay buffers beside its driver, as long as its latest
flop stays 5 ps inside that sink. The stage routes every signal net again
afterwards, the new clock nets with them::

   ROUTED_BALANCE latest sink 567.9 ps, 168 leaves delayed by 168 buffers

Result
------

This ran the repair after routing and the finish on the routed database of
trial 6, at 8 threads, by hand with the Makefile's settings. The flat clock
report then read the top's netlist and SPEF from the finish and the bank's
netlist and SPEF from the sign-off of ``release_3``::

   PASS clk insertion: 567.7 ps, limit 600 ps
   PASS clk skew: 94.7 ps (473.0 to 567.7), limit 100 ps
   PASS lite_clk insertion: 541.3 ps, limit 600 ps
   PASS lite_clk skew: 16.9 ps (524.4 to 541.3), limit 100 ps

===========================  ==============  ===============  ==============
                             ``release_3``   trial 6, routed  this run
===========================  ==============  ===============  ==============
``clk`` insertion, flat      611.7 ps        567.9 ps (est.)  567.7 ps
``clk`` skew, flat           112.8 ps        109.7 ps (est.)  94.7 ps
earliest sink                FIFO, 498.9 ps  spine, 458.2 ps  FIFO, 473.0 ps
bank pins                    307 to 309 ps   256 to 263 ps    257 to 264 ps
``lite_clk``, flat           596.8, 5.2 ps                    541.3, 16.9 ps
setup SS, flow's extraction  +2 ps           -30 ps           -6 ps
hold FF, flow's extraction   +6 ps           -16 ps           +2 ps
cells                        33,376          32,172           32,492
===========================  ==============  ===============  ==============

The "est." figures are the flow's own, with each bank read from its view.

What failed or was not run
--------------------------

* Setup misses by 5.7 ps at the slow corner, on ``rst_n`` through 317 ps of
  logic and wire across the spine into the enable of
  ``u_lite_slave.u_read_data_gate``, whose ``lite_clk`` arrives at 406 ps.
  The repair's first setup pass read -1,830.6 ps on 11 endpoints after the
  clock changes, the kind of reading that a full timing update had cleared
  before, and its swaps then left this endpoint at -2.8 ps.
* Skew passes by 5.3 ps only, and the earliest sinks are the FIFO macro at
  473.0 ps and the banks' bitmap macros at 477.2 ps.
* A second run routed and extracted the delayed leaves before the repair,
  one more full detailed route in the stage (20 minutes). It read the clock
  at 569.2 ps and 98.1 ps on the flow's figures, and setup at -28 ps before
  the repair. Its first setup pass still read -1,830.8 ps on 15 endpoints,
  so the reading does not come from the new buffers' unrouted nets but
  from the clock cuts and driver swaps that follow them, and the swaps left
  -9.9 ps. The run was stopped before its last routing, and the extra pass
  is not in the flow.
* No sign-off was run on this database, and the bank was the one of
  ``release_3``.
