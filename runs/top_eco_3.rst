top_eco_3: clock through both levels by cell changes after routing
=================================================================

The repair after routing was given a step that changes fixed clock cells of
the top: SLVT on ``clkbuf_bank_trunk_2``, ``clkbuf_bank_trunk_3`` and
``clkbuf_bank_split``, to bring the bank pins earlier, and a BUFx2 ahead of
each log FIFO macro's BUFx4, to bring the FIFO macros later. An edit of
``release_2``'s routed netlists with its SPEF, the three swaps and each FIFO
BUFx4 replaced by a BUFx2 to stand in for the added delay, gave a flat clock
report of 594.7 ps and 87.8 ps of skew. The change was built from a clean checkout with
``make signoff`` at eight threads, side by side with ``release_3``, and
stopped it during the bank's sign-off once the top's final figures were in.
The step was not taken into the flow, so its code is kept here. It ran in
``flow/common/eco.tcl`` after the clock net cuts, with the two lists in the
top's repair settings::

   CLOCK_SLVT_CELLS=clkbuf_bank_trunk_2,clkbuf_bank_trunk_3,clkbuf_bank_split
   CLOCK_DELAY_LOADS=clkbuf_sram_u_log_u_fifo_u_fifo_high_u_macro/A,clkbuf_sram_u_log_u_fifo_u_fifo_low_u_macro/A

   foreach name [split $::env(CLOCK_SLVT_CELLS) ,] {
       set inst [get_cells $name]
       swap $name [twin [get_property $inst ref_name] L SL]
       incr clock_swaps
   }
   foreach name [split $::env(CLOCK_DELAY_LOADS) ,] {
       set pin [get_pins $name]
       set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
       lassign [[$db_inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
       insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
           -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
           -buffer_name clkbuf_eco_delay -net_name clkbuf_eco_delay_net
   }

The rest of the flow was that of ``fd61825``.

Result
------

The bank was identical to ``release_3``'s. The top's placement mirroring
gave the other of its two outcomes (33,154 cells at global route against
33,150), and the detailed route then put the spine's tree 14 ps later than in
``release_3``:

==========================  ==============  ==============  ==============
late, slow corner           ``release_3``   this build,     this build,
                            final           routed          final
==========================  ==============  ==============  ==============
bank ``clk`` pins           307.3-309.3 ps  299.9-301.5 ps  285.1-286.9 ps
FIFO macro clock pins       498.9, 511.1    515.2, 527.8    528.7, 537.1
spine register mean         522.7 ps        536.9 ps        534.8 ps
spine's latest register     594.7 ps        609.3 ps        609.3 ps
top setup, hold SS, FF      +2, +8, +6 ps   -33, -13, -12   +4.5, -0.01,
                                                            +4.2 ps
==========================  ==============  ==============  ==============

The step moved the bank pins 15 ps earlier and the FIFO macros 9 to 14 ps
later, as intended, and the top's own clock report read 80.6 ps of skew. The
spine's latest register stayed at 609.3 ps, so the flat insertion cannot come
under 600 ps in this build whatever the banks do. The latest registers of the
spine were the scan port flops beside the pin band, on
``clknet_leaf_40_clk_regs`` to ``clknet_leaf_43_clk_regs`` (608.5 to
609.3 ps). In ``release_3`` the same flops read about 592 ps and the latest
are ``u_outbound_pipe`` registers at 594.7 ps. Hold at SS missed by
0.01 ps in ``func``::

   Startpoint: u_registers.response_data[14]$_DFF_P_ (clk)
   Endpoint: u_lite_slave.lite_rdata[14]$_SDFF_PP0_ (lite_clk)
                             608.6   data required time
                            -608.6   data arrival time
                              -0.0   slack (VIOLATED)

In ``release_3`` the same path carries three buffers from the repair and
reads +66.9 ps. Why the repair left it alone here was not traced.

Clock nets without parasitics
-----------------------------

The same step applied to ``release_3``'s routed database, up to the Vt pass,
read the FIFO macros' clock at 473.8 and 475.3 ps against 511.6 and 499.1 ps
without it. ``insert_buffer`` reconnects the net from the upstream driver,
and the timer drops the parasitics of every net whose pins change, so the
long wire to the FIFO macros was timed as a bare pin until the next
extraction. The Vt pass then read -4.6 ps on ``log_wready`` into the FIFO's
``ce_in`` and swapped cells on it, although in the routed database the FIFO
clock comes later and that path gains slack. By the same mechanism the
clock cuts of the slew step are timed without their wires, on fewer loads.

What it shows
-------------

* Two clean builds of one commit end with the spine's latest register at
  594.7 ps or 609.3 ps, depending on which of the two placements the
  mirroring gives. A clock change with fixed cells cannot close both.
* A clock change after routing must be routed and extracted before the timing
  repair that follows it reads the clock. The next step is a clock stage of
  its own after routing that measures each build's arrivals, changes the
  tree, routes and extracts, and only then repairs setup and hold.

Not run
-------

* The sign-off of either level, the flat timing and the flat clock report of
  this build. The top's figures above come from the finish stage and from
  a timing session of the project's own on the final database and SPEF.
