trial_31
========

The head's clock changes from synthesis to the finish, with sign-off not run
on it. ``trial_31`` is commit ``cda6650`` (the leaf twin at the tree stage
and the twin that moves a far buffer in the repair's clock slew cut) from
synthesis to the finish, bank included, in the working tree's build folder,
and then the repair after routing of commit ``d14ee92`` (bank delays behind
the branch buffers, leaf delays behind their drivers, a bank round kept only
where it narrows ``clk``'s span) on the same routed database, run by hand
into a folder of its own with the stage's settings from ``top.mk``. The bank
repeated its layout (21,237 cells, setup +29 ps, hold +9 ps at FF at its
finish).

.. list-table:: ``trial_31``, top's own figures at the slow corner
   :header-rows: 1

   * - stage
     - setup; hold at FF
     - ``clk`` skew through both levels (flow's estimate)
     - ``clk`` registers' span
     - ``lite_clk`` insertion, skew
   * - tree (before the repair)
     - -172 ps; -70 ps
     - 75.9 ps
     - 50.1 ps
     - 513.8 ps, 42.0 ps
   * - tree
     - +8 ps; +5 ps
     - 75.5 ps
     - 47.8 ps
     - 510.2 ps, 41.9 ps
   * - global route
     - +5 ps; +6 ps
     - 89.9 ps
     - 53.7 ps
     - 534.9 ps, 43.7 ps
   * - routed
     - -23 ps; -10 ps
     - 124.0 ps
     - 83.5 ps
     - 509.3 ps, 40.5 ps
   * - repair after routing, ``cda6650``
     - -4 ps; -8 ps
     - 90.9 ps
     - 84.7 ps
     - 509.4 ps, 40.5 ps
   * - repair after routing, ``d14ee92``
     - +11 ps; +10 ps
     - 83.4 ps
     - 83.4 ps
     - 547.0 ps, 40.5 ps

The tree stage cut three leaves (two of ``u_outbound_pipe.stage_clk`` and one
of ``u_registers.share_clk``), each on a twin, and the spine's registers
spanned 50.1 ps against 86.6 ps in ``trial_30``, where a buffer behind a cut
had put two ``u_outbound_pipe`` flops 37 ps after the rest.

Once routed, the bank pins came 20 ps earlier than at the global route (234.0
to 238.3 ps) and the spine's north end 30 to 50 ps later: the wire from the
tap to the first spine node read 60 ps against 39 ps at the tree stage, and
the latest sinks were the packer's beat registers of
``u_log.u_packer.g_entry[2].g_slot[7]`` at 555.7 ps, behind a FIFO source
delay buffer. The earliest spine flops were ``u_outbound_pipe``'s at 472 ps.

The repair of ``cda6650`` put one BUFx4 ahead of each bank branch buffer, on
the tap's net. The tap's net then had new pins and was timed on its
placement estimate, which read the spine up to 20 ps earlier than its routed
wires. On that view the repair measured the banks' sinks at 462.5 to
538.4 ps and the ``lite_clk`` lag at 21.3 ps, and its hold repair saw a worst
hold slack of +1.9 ps, while ``u_lite_slave.write_address[7]`` to
``u_registers.taken_address[7]`` (``lite_clk`` to ``clk``) read -9.9 ps at
FF on the routed database. Once routed again, it read -7.8 ps, and
``u_log.u_writer.b_ready`` to ``log_bready`` -3.6 ps of setup. The finish
could not mend the hold miss, since the path has no SLVT cell to swap back.

The repair of ``d14ee92``, on the same routed database, kept the tap's net on
its extracted wires. One BUFx4 between each branch buffer and its bank pin
took the banks' sinks to 476.3 to 553.2 ps and the span from 124.0 to
83.5 ps, and the ``lite_clk`` lag, read as 0.5 ps, took one pin buffer
(24.7 ps). Setup ended at +11 ps and hold at FF at +10 ps in both modes.
The finish was not run on this second repair; ``release_31`` builds the same
commit from a clean checkout.

Lines from the stage logs are in ``runs/excerpts/trial_31_top.txt``. The
clock arrivals and paths above were read in OpenSTA sessions on the routed
and repaired databases with the repair's extracted parasitics.
