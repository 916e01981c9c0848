register_capture_1: the register port's request taken into clk registers
=========================================================================

The top's worst setup path since ``top_route_3`` runs from the register
port's request flops (``u_lite_slave.request_write``, ``lite_clk``, by the
north pins) through the address multiplexer and the register decode into
``u_registers.response_data`` (``clk``), across half the spine. It missed by
38 ps in ``top_route_4`` before the repair after routing and by 64 ps in the
release run, and the new routes of that repair took it to -118 ps. Three
clock-side attempts had not closed it, so the RTL changed: ``cgn_registers``
takes the toggle and the request fields into ``clk`` registers and decodes
them one cycle later. The crossing is then register to register.

Bench
-----

Sign-off's bench on the changed RTL (``--only lock,design,bench,coverage,mutants``)
failed one run:

::

   fail run/test=resets: result for request 014e110a6000f0cf61000000000000 taken
        at cycle 932: expected tag 0000, seen 014e

The case generator lets the phase-0 flush write of ``resets`` take no time in
the inbound stream, while the bench blocks the stream until the write is
answered. The core reset behind it came one cycle later than before, and a
request that the generator had cut behind the reset was answered. With the
generator's usual write duration for that flush, the run failed on another
check:

::

   log AW at cycle 947: a new burst was started before every response of the
        bursts issued before the core reset

The log path sees ``rst_n`` two cycles late (``cgn_reset_pipe``), as the
interface specification allows (up to three), so the writer can still issue a
burst in those cycles. The RTL counts it with the old bursts, drains its 16
beats with WSTRB 0 and waits for its response before a new address. The bench
took an address that first rose after ``rst_n`` fell for a new burst. That was
checked on a scratch copy of the committed RTL and generator, with a wait
of k cycles inserted after the flush and k swept from 0 to 120: k = 44 (issue
one cycle after the reset) and k = 47 (issue on the reset's first edge) failed
with the same message, every other k passed. The bench now counts an address
that first rises in the first three cycles of a core reset as old. With that
change the sweep passed at every k, on the committed RTL and with the capture
stage (k from 0 to 40).

Results
-------

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

The Python model's tests passed (21). The register file has 48 more flops and
the top's synthesis 22,490 cells (22,249 before).
