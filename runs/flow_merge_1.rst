flow_merge_1: one placement, tree and global route flow for both levels
========================================================================

Placement, its repair, the clock tree and global route are now one script
each in ``flow/common`` (``place.tcl``, ``repair.tcl``, ``cts.tcl``,
``global_route.tcl``). Each level's ``settings.tcl`` holds its values and the
steps that only it has, as procs that the common script calls. The per-level
copies are removed. The change is meant to leave every tool command, its
arguments and its order as they were, so each moved stage of both
levels was rerun from the databases of the build recorded as ``bank_route_8``
and ``top_route_7``, and the results were compared.

Before the rerun, the reference build was checked to be made by the scripts
before this change (commit ``32023f8``). The input hashes of its stamps match
those scripts for every stage, apart from the two tree stages, whose stamps
only gained ``clock_balance.tcl`` as an input in ``6762d13``.

Settings
--------

=========================  ==================  ==================
setting                    cgn_bank            cgn_top
=========================  ==================  ==================
placement density          0.6                 0.6
signal layers              M2-M6               M2-M7
clock layers               M4-M6 (all stages)  M4-M7 (global route)
max fanout                 40                  none
wire length limit          none                80 um
port buffers               after the tree      at placement repair
tree buffer percent        35                  30
route slew margin          20%                 30%
route buffer percent       35                  30
threads, tree and route    8                   8
threads, placement         6                   8
=========================  ==================  ==================

The bank's placement stages keep the six threads that ``flow/common/open.tcl``
sets, as in the reference build. The order in which each level reads its wire
models, routing layers and cell choices differs between the levels and is kept
in each level's ``set_cells_and_layers`` and ``set_up_global_route``.

What was run
------------

Every stage was run by make with the new rules, at the flow's thread counts,
from the reference build's input database of that stage (``-o`` kept the input
and the bank's views). The stages of a level ran from the last to the first, so
that no rerun fed another. The comparison took the ``FIGURES``, ``INSERTION`` and
``CLOCKS`` lines, the whole log apart from run times, every report of the stage
and the output databases byte for byte.

To tell the refactor from the tool, the scripts before this
change were also rerun on the same inputs. For every stage they gave the reference databases
byte for byte.

The intermediate commit ``34d112d``, which moves only placement and its repair,
was run the same way for those two stages of both levels. It gave the same
results as the final scripts, the top's 3_place again with 11,272 instances
mirrored.

Results
-------

=========================  ===========  ============  ============  ===========
stage                      figures      reports       log           database
=========================  ===========  ============  ============  ===========
bank 3_1_global_place      identical    identical     identical     identical
bank 3_place               identical    identical     identical     identical
bank 4_cts (and 4_1_tree)  identical    identical     identical     identical
bank 5_1_grt               identical    identical     identical     identical
top 3_1_global_place       identical    identical     identical     identical
top 3_place                identical    identical     2 lines       differs
top 4_cts (and 4_1_tree)   identical    identical     identical     identical
top 5_1_grt                identical    identical     identical     identical
=========================  ===========  ============  ============  ===========

Placement (3_1_global_place):

=====================  ============  ============  ============  ============
                       bank before   bank after    top before    top after
=====================  ============  ============  ============  ============
cells                  18,835        18,835        22,466        22,466
setup slack SS         +96 ps        +96 ps        +45 ps        +45 ps
hold slack FF          -12 ps        -12 ps        -12 ps        -12 ps
TNS                    0.000 ns      0.000 ns      0.000 ns      0.000 ns
cell area              2,985.3 um2   2,985.3 um2   4,129.2 um2   4,129.2 um2
utilisation            50.8%         50.8%         80.4%         80.4%
=====================  ============  ============  ============  ============

Placement repair (3_place):

=====================  ============  ============  ============  ============
                       bank before   bank after    top before    top after
=====================  ============  ============  ============  ============
cells                  19,071        19,071        25,297        25,297
setup slack SS         +40 ps        +40 ps        +12 ps        +12 ps
hold slack FF          -12 ps        -12 ps        -12 ps        -12 ps
TNS                    0.000 ns      0.000 ns      0.000 ns      0.000 ns
cell area              3,007.2 um2   3,007.2 um2   4,557.9 um2   4,557.9 um2
utilisation            50.9%         50.9%         80.7%         80.7%
=====================  ============  ============  ============  ============

Clock tree (4_cts, with the tree's own report 4_1_tree):

=====================  ============  ============  ============  ============
                       bank before   bank after    top before    top after
=====================  ============  ============  ============  ============
cells at 4_1_tree      20,011        20,011        27,027        27,027
setup slack, 4_1_tree  -119 ps       -119 ps       -68 ps        -68 ps
cells                  25,308        25,308        30,331        30,331
setup slack SS         +1 ps         +1 ps         +11 ps        +11 ps
hold slack FF          +9 ps         +9 ps         +8 ps         +8 ps
TNS                    0.000 ns      0.000 ns      0.000 ns      0.000 ns
cell area              3,568.4 um2   3,568.4 um2   5,128.0 um2   5,128.0 um2
clk insertion          264.5 ps      264.5 ps      589.0 ps      589.0 ps
clk skew                                           69.2 ps       69.2 ps
=====================  ============  ============  ============  ============

The bank's insertion is the mean register arrival at the slow corner
(``INSERTION`` line), the top's the latest arrival of its ``CLOCKS`` line.

Global route (5_1_grt):

=========================  ============  ============  ============  ============
                           bank before   bank after    top before    top after
=========================  ============  ============  ============  ============
setup slack, unrepaired    -11 ps        -11 ps        -31 ps        -31 ps
cells                      25,606        25,606        33,154        33,154
setup slack SS             +14 ps        +14 ps        +4 ps         +4 ps
hold slack FF              +16 ps        +16 ps        +2 ps         +2 ps
TNS                        0.000 ns      0.000 ns      0.000 ns      0.000 ns
cell area                  3,631.3 um2   3,631.3 um2   5,365.4 um2   5,365.4 um2
clk insertion              276.7 ps      276.7 ps      615.4 ps      615.4 ps
clk skew                                               78.7 ps       78.7 ps
=========================  ============  ============  ============  ============

The top's placement repair
--------------------------

In the top's 3_place every figure and report is identical, including
``3_place_setup_endpoints.txt``, but the database differs in the mirroring
after the last detailed placement:

::

   reference   [INFO DPL-0020] Mirrored 11273 instances
               [INFO DPL-0022] HPWL after           320779.6 u
   this run    [INFO DPL-0020] Mirrored 11272 instances
               [INFO DPL-0022] HPWL after           320779.3 u

The log is identical up to ``optimize_mirroring``. The stage ran again on the
same input, 19 runs of about a minute each:

=========================================  ====  ===================================
script                                     runs  databases
=========================================  ====  ===================================
before this change                         4     reference in 4
before this change, ASLR off               1     reference in 0
before this change, one ``source`` added   3     reference in 0, three different
this change                                5     reference in 1
this change, ASLR off                      3     reference in 0, two different
this change, without ``clocks.tcl``        3     reference in 1
=========================================  ====  ===================================

The added ``source`` reads ``flow/cgn_top/clocks.tcl``, which only defines two
procs. At least four different databases came out, each with 11,272 or 11,273
instances mirrored and with the same reports. The old script gives the
reference database only in its own memory layout, so the difference comes from
``optimize_mirroring`` in the installed OpenROAD and not from the order of the
commands. The stage was left as it is.

Not compared
------------

* Stages after 5_1_grt (routing, the repair after routing, the finish, the
  views) were not rerun. Their scripts are unchanged.
* The top's 4_cts was not run from a 3_place database of the new script. It
  was run from the reference database, like every other stage.
* The bank's placement and its repair ran at six threads, as the flow sets
  them and as in the reference build, not at eight.

Run times
---------

Wall times of the reruns, two OpenROAD jobs at a time on 15 cores:

=====================  ==========  ==========  ===========  ===========
stage                  bank, new   bank, old   top, new     top, old
=====================  ==========  ==========  ===========  ===========
3_1_global_place       73 s        76 s        129 s        97 s
3_place                34 s        36 s        55 s         53 s
4_cts                  384 s       363 s       469 s        427 s
5_1_grt                194 s       163 s       869 s        854 s
=====================  ==========  ==========  ===========  ===========
