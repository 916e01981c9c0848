hold_census_1: release 1.3's hold buffers by class
==================================================

Release 1.3 closed hold with BUFx2 chains at every stage. This record counts
them in ``release_12``'s databases and measures how well each stage's
estimate foretold sign-off's hold slack. Every later change is judged
against it. Nothing was built for it. Both scripts read the release build:

::

   python3 scripts/hold_census.py --level bank --build BUILD
   python3 scripts/hold_census.py --level top --build BUILD
   python3 scripts/hold_error.py --level bank --build BUILD
   python3 scripts/hold_error.py --level top --build BUILD

A hold buffer is an instance named ``hold<N>``, and the stage that added it
is the first stage database that holds its name. ``hold_census.py`` follows
each one forward through further buffers and inverters to the pins that the
chain drives. A chain that ends on one kind of pin takes that class. One
that drives logic or several kinds of pin (most often a flop output into
both a D pin and the next flop's SI) takes the class of the endpoint of the
worst hold path through it, at TT in the power session. Power is sign-off's
own set-up (its libraries, TT SPEF, port loads and workload activity) with
the macros and, at the top, the banks added at sign-off's figures; the
sessions reproduced 55.80 mW for the bank and 248.10 mW for the top.

Census
------

.. list-table:: Hold buffers in ``release_12``
   :header-rows: 1

   * - level
     - class
     - count
     - area (um2)
     - tree stage
     - global route
     - after routing
     - power (mW)
   * - bank
     - scan step
     - 3,922
     - 285.9
     - 3,881
     - 41
     - 0
     - 0.080
   * - bank
     - SRAM input
     - 324
     - 23.6
     - 324
     - 0
     - 0
     - 0.024
   * - bank
     - register to register
     - 276
     - 20.1
     - 247
     - 29
     - 0
     - 0.006
   * - bank
     - port path
     - 433
     - 31.7
     - 432
     - 1
     - 0
     - 0.087
   * - bank
     - all
     - 4,955
     - 361.4
     - 4,884
     - 71
     - 0
     - 0.197
   * - spine
     - scan step
     - 2,467
     - 179.8
     - 582
     - 1,788
     - 97
     - 0.090
   * - spine
     - SRAM input
     - 424
     - 30.9
     - 278
     - 114
     - 32
     - 0.006
   * - spine
     - register to register
     - 585
     - 42.7
     - 203
     - 104
     - 278
     - 0.046
   * - spine
     - port path
     - 1,917
     - 139.8
     - 1,619
     - 88
     - 210
     - 0.380
   * - spine
     - all
     - 5,393
     - 393.2
     - 2,682
     - 2,094
     - 617
     - 0.521

No hold buffer serves a clock gate enable or a bank input pin. The bank's
holds are 19.5% of its 25,391 cells and 10.0% of its 3,615.2 um2, and the
spine's 16.4% of 32,877 cells and 7.2% of 5,431.2 um2. With four banks the
chip has 25,213 hold buffers (18.8% of 134,441 cells), 1,838.6 um2 and
1.31 mW (0.53% of 248.1 mW). The spine's count is twice what its repair
lines give (``Inserted 2184 hold buffers`` at the tree stage, 5 and 34 at
global route, 418 and 16 after routing). The tool's count (RSZ-0032) can fall
short of the instances that a repair leaves: on ``release_12``'s bank tree
database one repair printed 42 and left 3,754. Hold buffers are therefore
counted by query from here on.

In the bank the SRAM inputs' buffers sit on ``u_bitmap`` (167 on write
data, 15 on address, 1 on the write enable) and ``g_map[0]`` to
``g_map[2]`` (82, 8 and 21 on write data), with 30 more on write data nets
that several macros share. These are the SRAMs that the tree clocks late
(494 to 501 ps in flat timing, against 459 to 464 ps for ``g_map[4..7]``).
In the spine they sit on the log FIFO's two macros (272 and 152 on write
data).

Estimate error
--------------

``hold_error.py`` times every hold endpoint at FF on the tree stage's
database (placement estimates), on global route's (its guides) and on the
final database with sign-off's FF SPEF. The last matches sign-off's own
endpoint table within 0.05 ps (bank worst 6.17 ps, top 3.40 ps). The error
is the stage's slack less sign-off's, so a positive error is optimistic.
Endpoints whose fan-in got a hold buffer after the stage are left out.
Functional and shift mode gave the same slack at every endpoint.

.. list-table:: Error at FF (ps) in the bank
   :header-rows: 1

   * - class
     - ends
     - stage
     - left out
     - mean
     - 5th pct.
     - median
     - 95th pct.
     - largest
   * - scan step
     - 3,761
     - tree
     - 51
     - -0.50
     - -2.68
     - -0.33
     - 1.14
     - 11.5
   * -
     -
     - global route
     - 0
     - 0.61
     - -1.22
     - 0.68
     - 2.07
     - 11.3
   * - SRAM input
     - 1,177
     - tree
     - 9
     - -11.32
     - -31.75
     - -9.50
     - 8.62
     - 31.4
   * -
     -
     - global route
     - 0
     - -11.70
     - -34.60
     - -6.32
     - 9.88
     - 20.3
   * - register to register
     - 3,672
     - tree
     - 42
     - -2.15
     - -10.75
     - -1.38
     - 3.86
     - 39.2
   * -
     -
     - global route
     - 0
     - 0.04
     - -4.89
     - 0.47
     - 4.65
     - 13.9
   * - port path
     - 219
     - tree
     - 1
     - -3.00
     - -9.33
     - -3.64
     - 3.34
     - 13.5
   * -
     -
     - global route
     - 0
     - -0.28
     - -2.99
     - -0.48
     - 2.47
     - 6.7
   * - clock gate enable
     - 70
     - tree
     - 0
     - -2.42
     - -6.60
     - -2.70
     - 2.09
     - 6.6
   * -
     -
     - global route
     - 0
     - 1.51
     - -1.80
     - 1.80
     - 5.30
     - 6.9

At the top the scan steps erred as little (95th percentile 1.8 and 1.9 ps),
the SRAM inputs by 0.5 and 2.8 ps, but the register paths by 20.2 and
18.3 ps, the port paths by 13.0 and 12.0 ps and the bank input pins by 19.5
and 26.2 ps. Part of the top's spread is not parasitic error: the repair
after routing changes clock nets and swaps Vt, and the script leaves out
only endpoints that got a later hold buffer (2,399 register paths at the
tree stage, 2,254 at global route).

Without its hold buffers (sign-off's slack less the buffers' cell delay, a
rough figure) a bank scan step had 14.9 ps at the median and 8.5 ps at the
5th percentile, and 57 of 3,761 were below zero. The 25 ps margin therefore
put a buffer on 3,184 steps that sign-off did not need. Every port path was
below zero (median -34.8 ps), since the bank's inputs carry no minimum
delay.

Not checked
-----------

* The kit's clock gate cells time CLK to GCLK only under a condition on the
  enables, so a shift-mode session with the kit's libraries times 2,871 of
  the bank's 8,899 hold checks (seen on the bank's tree and final
  databases). Sign-off times all of them. The scripts read sign-off's
  library copies. The flow's own shift-mode hold repairs read the kit's,
  and were not checked for this.
* The classes of the 965 bank and 910 spine buffers that drive mixed pins
  rest on the worst path at TT, not at FF.
