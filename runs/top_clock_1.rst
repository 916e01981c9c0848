top_clock_1: the top's own clock distribution
=============================================

Release 1.0 missed the clock limits through both levels by 11.7 ps of
insertion and 12.8 ps of skew. The spine's tree came from the tree builder,
rooted at the south ``clk`` pin, 16 levels deep, with the registers' mean at
522.7 ps. The banks' pins were delayed to 309 ps to meet that mean, so a
bank's latest flops reached 611.7 ps, and the FIFO macros at 498.9 ps were
the earliest sinks.

These trials ran the top's tree stage (``flow/common/cts.tcl``) on the
placement of ``release_3`` against its bank, at 8 threads, by hand with the
Makefile's settings, each in a folder of its own. The first trial of the
distribution (``flow/cgn_top/clock_distribution.tcl``) is described in the
floorplan note. The later ones changed one thing each.

Trials
------

The figures are the tree stage's own at the slow corner with the late
derate. The flat estimate reads the banks at their pin arrival plus the
view's tree times 1.05, as the flat clock report does.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - bank pins
     - FIFO macros
     - flat estimate
     - hold buffers
   * - ``release_3``
     - tree builder from the pin
     - 307 ps
     - 520, 525 ps
     - 610 ps, 91 ps
     - 2,498
   * - 1
     - trunk, tap, slices, feeds; alignment with a BUFx16f step
     - 250 ps
     - 509, 513 ps
     - 553 ps, 84 ps
     - 3,336
   * - 2
     - alignment left under 15 ps; FIFO macros one step ahead of the mean
     - 248 ps
     - 472, 477 ps
     - 548 ps, 86 ps
     - 3,312
   * - 3
     - FIFO macros on the tree net that keeps 10 ps of hold
     - 248 ps
     - 391, 406 ps
     - 548 ps, 158 ps
     - 1,872
   * - 4
     - FIFO macros at the banks' early edge
     - 248 ps
     - 466, 472 ps
     - 549 ps, 87 ps
     - 2,879
   * - 6
     - and the packer's heads delayed until the macros keep hold
     - 248 ps
     - 462, 472 ps
     - 551 ps, 89 ps
     - 2,104

Trial 1 wasted a step. The spine was 12 ps late against the banks, and one
BUFx16f ahead of the spine moved it 48 ps, so a second buffer went in ahead
of the banks. Alignment buffers are BUFx4 since, and an offset under half a
step is left.

Trial 1 also overflowed global route, by 1,368 after three iterations, all of
it in the logic strip east of the FIFO macros (x 160 to 180 um, y 440 to
500 um)::

   M2   12.13%   7 / 0 / 616
   M4    9.91%   5 / 1 / 475
   M6    6.36%   5 / 0 / 267

The strip held 3,006 hold buffers against 115 in ``release_3``. They were on
the macros' write data pins, which missed hold by 31 ps at the fast corner.
The macros' clock sat at the spine's mean at the slow corner, but the
packer's flops that launch the data come through a clock gate and speed up
about twice as much to the fast corner as the macros' buffer chain::

   packer flop clock   281.4 ps early, fast corner
   macro clock         319.8 ps late, fast corner (CRPR 31.6 ps)
   library hold         50.0 ps
   slack               -16.0 ps   (trial 2, wd_in[60])

Trial 3 measured the hold of the write data pins on each candidate net. No
net put the macros inside the banks' window with hold met: the hold slack
fell by about 0.6 ps for every ps of later clock at the slow corner, from
+29 ps at 391 ps to -23 ps at 472 ps. The macros must therefore sit about
60 ps ahead of the packer's flops at the slow corner. Trial 6 puts the macros
at the early edge of the banks' window and moves the packer's branches
towards the late edge (27 BUFx4 on 17 heads), which brought the data pins to
+2.9 ps at the fast corner and the strip to 350 hold buffers.

Trial 5 found only one head behind the write data, because the database
escapes the brackets in instance names and the timer does not, and was
stopped. A repeat of trial 6 (trial 7) from the same placement at 8 threads
gave the same log, line for line, through the tree-stage figures, and was
stopped there.

Global route
------------

Trial 6 routed globally without overflow after four extra iterations, at
14.07% usage against 14.15% in ``release_3``. Before the repair, setup read
-6 ps and hold -8 ps at the fast corner. The repair found 2,005 endpoints
within its 15 ps hold margin, nearly all of them scan steps, and buffered
them one by one, where ``release_3`` stopped after 21 (RSZ-0064).

Not run
-------

Trial 6 was routed in detail without a violation and is carried on in
``top_clock_2``. None of the trials was signed off.
