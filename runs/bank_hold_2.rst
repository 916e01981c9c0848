bank_hold_2: a 12 ps hold margin before routing
===============================================

``hold_census_1`` showed that a bank scan step's estimate errs by 1.1 ps at
the 95th percentile at the tree stage and 2.1 ps at global route, and that
release 1.3's 25 ps margin put a buffer on 3,184 steps whose slack without
it was 14.9 ps at the median. This trial is ``bank_hold_1`` with the bank's
hold margin at 12 ps (``BANK_HOLD_MARGIN=12`` on make's command line), built
beside it to global route.

=====================  ===================  ===================
figure                 ``bank_hold_1``      ``bank_hold_2``
=====================  ===================  ===================
tree stage cells       23,707               20,735
hold cells, tree       3,448                476
hold cells, global     3,472                506
route
cell area, global      3,609.7 um2          3,304.3 um2
route
utilisation, global    52.9%                51.9%
route
setup at SS            +24 ps               +30 ps
hold at FF             -9 ps                -9 ps
=====================  ===================  ===================

The tree stage found 425 endpoints under 12 ps where it had found 3,753
under 25 ps. The bank's ``scan_in`` paths stayed up to 11.4 ps short, for
the reason given in ``bank_hold_1``. The margin was carried into the
bank's flow in ``bank_hold_3``.
