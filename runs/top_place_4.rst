top_place_4: writer strip as a placement region
================================================

The writer's issue logic of top_place_3 was placed about 190 um south of the
log port. This run tried to hold the writer's registers in the 25 um strip beside
the log FIFO macros, and to weight the critical nets more.

* An inclusive region with the 615 named writer registers made no difference.
  The global placer's log lists only the top-level region, and the result
  equalled that of a run without the region on the same views (-0.099 ns
  after global placement).
* An exclusive region (a fence) with the same registers made the global placer
  diverge.

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

* A maximum net weight of 5 for the timing-driven placer, in place of the
  default, ended at the same slack after repair.

.. list-table::
   :header-rows: 1

   * - run, same floorplan and views
     - setup WNS, slow, 3_place
   * - top_place_3
     - -0.057 ns
   * - net weight at most 5
     - -0.057 ns
   * - fence
     - stopped in global placement

A target density of 0.75 in place of 0.6 gave -0.060 ns on the earlier bank
views, against -0.065 ns for 0.6 on those views. The flow keeps 0.6 and no
region. The regions were made by a script outside the flow.
