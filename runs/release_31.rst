release_31
==========

``make signoff`` of commit ``d14ee92`` (the head's RTL, bench and
constraints with the clock changes below), cloned into an empty folder beside
the locked project files, with ``build/`` linked to an empty folder, at the
pinned thread counts. It started at 07:32. When this record was written
(11:51) it had given SIGNOFF PASS for ``cgn_bank`` (28 checks) and
``cgn_top`` (29 checks, the deck included); the own-script stage, the scan
flush and the four-state runs had not finished. The run before it, ``release_30`` of commit ``cda6650``, was stopped
by hand in the top's tree stage once ``trial_31`` had shown that its repair
after routing misses hold at FF.

Changes since ``release_29``
----------------------------

* Tree stage: a leaf net whose loads span more than 90 um is cut across its
  longer side, and where a buffer drives it, the far half gets a twin of that
  buffer at the half's centre, fed from the buffer's own input, in place of a
  buffer behind the driver, so no level is added. Only a leaf that a clock
  gate drives still gets a buffer at its far half.
* Repair after routing: the clock slew cut moves a buffer whose loads all lie
  more than 50 um from it by the same twin, taking the loads and removing the
  buffer, in place of a buffer at the loads' centre behind it.
* Repair after routing: the bank delay buffers go between each branch buffer
  and its bank pin, and a leaf's delay buffers behind its driver, so that no
  net above the delayed driver changes. A bank delay round is kept only where
  it narrows the span of ``clk``'s sinks through both levels.

The trial before the run, ``trial_31``, is recorded in ``runs/trial_31.rst``.
The run's bank, tree stage and repair after routing repeated that trial's
figures: the top's tree stage read 75.5 ps of ``clk`` skew through both
levels on the flow's estimate, the repair after routing put one BUFx4 between
each branch buffer and its bank pin (banks' sinks 476.3 to 553.2 ps) and one
buffer on the ``lite_clk`` pin (lag 24.7 ps), and ended at +11 ps of setup
and +10 ps of hold at FF in both modes, with 35,814 cells.

Results so far
--------------

The bank repeated its layout (21,237 cells) and gave SIGNOFF PASS with 28
checks: setup +26.6 ps at SS, hold +7.5 ps at FF, clock pin slew 48.3 ps,
port skew 16.2 ps, static IR drop 0.73%, die 29,263 um2, mutants 86.7% of
all and 90.0% of control, coverage 99.5% of lines and 98.8% of branches.

The top routed 35,814 cells. Its sign-off timing read setup +10.7 ps at SS,
hold +10.0 ps at FF and +28.7 ps at SS in both modes (``timing/*/setup.rpt``
and ``hold.rpt`` of the run's sign-off folder), and the top gave SIGNOFF
PASS with 29 checks; not applicable: frozen, antenna, rebuilt, faults,
record.

The project's flat timing and flat clock report (``scripts/flat.py``) were
run by hand, into a folder of their own, on the netlists, SPEF and budgets
that the run's sign-off had exported, while the run went on:

.. code-block:: text

   PASS setup func slow: WNS 10.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func slow: WNS 28.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold func fast: WNS 9.1 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS setup shift slow: WNS 9010.7 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift slow: WNS 31.2 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS hold shift fast: WNS 10.1 ps, TNS 0.0 ps, 0 failing endpoints, limit 0 ps
   PASS clk insertion: 561.8 ps, limit 600 ps
   PASS clk skew: 89.6 ps (472.2 to 561.8), limit 100 ps
   PASS lite_clk insertion: 547.0 ps, limit 600 ps
   PASS lite_clk skew: 40.5 ps (506.5 to 547.0), limit 100 ps

The three flat clock items that ``release_28`` missed are met, and their
pending rows are removed. The flow's own estimate after the repair read
83.4 ps of ``clk`` skew; the flat report reads the latest sinks in the
banks (``u_bank3``'s ``init_row`` flops at 561.8 ps, 6 ps after the spine's
latest) and so 89.6 ps. The earliest ``clk`` sinks are the
spine's ``u_outbound_pipe`` flops (472.2 ps), not the banks.

``runs/excerpts/release_31_top.png`` is drawn by
``scripts/floorplan_picture.py`` from this run's routed databases.

By 12:02 the run's own-script stage had itself passed flat timing and the
flat clock report with the same lines as above, Vt mix (SLVT 8.9% of the
bank's 21,237 cells, 6.0% of the top's 35,837) and the bank's utilisation
(52.1%).

Not yet known
-------------

IR drop from bumps, the scan flush and both four-state runs of this run, and
so whether it is a release.
