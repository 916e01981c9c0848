top_clock_4: lite_clk trunk with a lag target at SS
===================================================

The trunk of ``top_clock_3`` came back with a new target. ``lite_clk``'s
registers are to sit 30 ps after ``clk``'s mean at SS, since both the
``rst_n`` paths into them and the paths from them into ``clk`` bind at the
slow corner. On the routed database of ``top_eco_5`` (the current chain,
21 ps after ``clk`` at SS) the worst ``rst_n`` path into a ``lite_clk``
register had 12.2 ps of setup slack and the worst ``lite_clk`` to ``clk``
path 29.5 ps, which puts the lag's window at about 10 to 50 ps. The repair
after routing was to measure the lag again on extracted wires.

The trial (commit ``2337e81``) ran the top from global placement at eight
threads in a copy of ``top_eco_5``'s build, with its bank.

Result
------

The tree stage reached the target within its 10 ps tolerance, but
``lite_clk``'s registers spread over 54.8 ps::

   lite_clk trunk 4 stages over 272.9 um to a tap at 151.0 259.9, 41 sinks at 133.2 509.9
   lite_clk delay buffers 2, 6.0 ps short of its lag after clk at SS

=======================  ========================  ========================
figure (tree stage)      chain (``top_eco_5``)     trunk (``top_clock_4``)
=======================  ========================  ========================
``clk`` mean, SS / FF    458.8 / 311.3 ps          458.8 / 311.3 ps
``lite_clk`` mean        494.7 / 288.7 ps          483.6 / 325.1 ps
``lite_clk`` registers   15.5 ps                   54.8 ps
=======================  ========================  ========================

From the trunk's last net the tree builder makes one tree for the two clock
gates and one for the 39 ungated registers, and balanced neither against the
other: the 68 registers behind the gates came at 536 ps and the ungated ones
at 483 ps. Its latency balancing inserted two delay buffers in
``top_eco_5``, where ``lite_clk``'s port net was its root, and none here
(CTS-0036), the rest of the tree being the same.

The trial was stopped in the tree stage. The next one (``top_clock_5``)
puts BUFx4 delay buffers ahead of the ungated tree until its registers meet
the gated registers' mean.
