polish_1
========

The finish stage of ``release_22`` stopped with a segmentation fault in
``sta::Path::vertex`` while the timing polish read the paths of its worst
endpoints. The polish kept path objects across Vt swaps, and a swap frees the
timing graph's paths. Since ``a9176b1`` it reads each path's pins as names
before it reads any property or makes a swap.

We ran the finish stage of ``a9176b1`` on ``release_22``'s repaired top
(``5_2_eco.odb``) at 4 threads. It ran to the end with exit status 0, made 12
setup swaps and no hold swaps, and left the two paths that had stopped
``release_22``::

    POLISH setup hold10141 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL (-47.2 -> -30.8 ps at u_lite_slave.lite_rdata[16]$_SDFF_PP0_/D)
    POLISH setup hold8754 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL (-13.8 -> 3.4 ps at u_lite_slave.lite_rdata[16]$_SDFF_PP0_/D)
    POLISH_SWAPS func setup 12 hold 0
    POLISH_SWAPS shift hold 0
    FIGURES stage 6_final ... setup_slack_slow_ns -0.023 ... hold_slack_fast_ns 0.008 cells 31717 ...

Worst setup went from -47.2 ps to -23 ps (``log_wready`` into
``u_log.u_fifo.park[381]``, the path that the park register's enable cut of
``58aeb38`` addresses). The message of ``a9176b1`` gives 159 swaps, which
counted every line that starts with ``POLISH``; there were 12. No sign-off
ran on this database.
