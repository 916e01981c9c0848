top_place_6: a placement repair that repeats
=============================================

``release_3``, ``release_4`` and ``release_5`` built the top from identical
inputs at the same thread counts. The synthesised netlist, the floorplan,
global placement and the stitched database had the same checksums in all
three, and so had the bank's views. The placement repair (``3_place``) wrote
two different databases, and ``release_4`` went one way (32,188 cells at
global route) where ``release_3`` and ``release_5`` went the other (32,172).
The two logs differ in three lines only, all from ``optimize_mirroring``:

::

   release_4  [INFO DPL-0020] Mirrored 11273 instances
   release_5  [INFO DPL-0020] Mirrored 11272 instances
   release_4  [INFO DPL-0022] HPWL after           320779.6 u
   release_5  [INFO DPL-0022] HPWL after           320779.3 u

Cause
-----

OpenROAD's ``optimize_mirroring`` (as read in its source) keeps a box for
each net in a hash map keyed by the net's address, copies the map into a list
and sorts that list by half-perimeter with an unstable sort. Nets of equal
length therefore come in an order that follows where the allocator placed
them, which changes from one run to the next. The pass is greedy, since each
mirrored cell changes the boxes that the next candidate is judged on, so a
different order mirrors a different set.

Fix
---

``flow/common/mirror.tcl`` makes the same decisions in an order that depends
on the database alone. Nets are taken by decreasing half-perimeter and, when
equal, by id. Each movable core cell with a pin on the edge of a net's box is
a candidate once. It is mirrored about its vertical axis and kept so unless
the summed box of its nets grows. Supply and special nets and nets with more
than 100 pins are left out, as in the command. The top's placement repair
and tree stage call it in place of ``optimize_mirroring``. The pass takes
3.3 s at the top.

Result
------

The top's placement repair ran three times from ``release_5``'s stitched
database at eight threads (two sessions by hand and the trial build
``trialA``), and once more inside the build of ``release_6``. All four wrote
the same database (MD5 ``74a28aa02ecd``), with 11,273 cells mirrored:

::

   MIRROR 24835 candidates, 11273 mirrored, 0 in other orientations left, HPWL of the considered nets 323366.3 um before, 319819.5 um after

The later stages then repeated too. ``trialA`` and ``release_6`` wrote the
same tree stage, global route and detailed route databases, and these are
byte for byte the ones of ``release_5``. The tree stage legalises the cells
again, so the orientations that ``release_5``'s mirroring left on the few
cells in question did not survive it.

.. list-table::
   :header-rows: 1

   * - database
     - release_4
     - release_5
     - trialA and release_6
   * - ``3_place.odb``
     - ``6a507ec3e5ed``
     - ``36c4da46d758``
     - ``74a28aa02ecd``
   * - ``4_1_tree.odb``
     - ``169bd87900a9``
     - ``d481ef382026``
     - ``d481ef382026``
   * - ``5_1_grt.odb``
     - ``83a5759d8f66`` (32,188 cells)
     - ``fbfabea80159`` (32,172 cells)
     - ``fbfabea80159`` (32,172 cells)
   * - ``5_route.odb``
     - ``447f0f5cd64d``
     - ``2841718c4b3b``
     - ``2841718c4b3b``

The bank's placement repair, given the same pass in ``release_7``, wrote the
database that ``optimize_mirroring`` had written in every release build
(MD5 ``53254140eba9``, 7,297 cells mirrored).

Open points
-----------

* The pass does not check LEF58 cell edge spacing, which the command does in
  recent versions. The kit's cells have none, and ``check_placement`` follows
  it in each stage.
* The bank's databases from global route on differ in their bytes between
  builds of the same commit (``release_5`` and ``release_6``), while its
  Liberty views and sign-off figures are the same. What differs was not
  examined.
* Repeatability was shown at eight threads only. A different thread count
  may still give another outcome, because other steps were not examined for
  such order dependences.
