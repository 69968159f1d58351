r03: global placement after the lookup pipeline change
======================================================

The RTL of commit 5b31e62 was synthesized (88,549 cells, 11,413 um2) and globally placed in the same core as r02. Timing
was read on the globally placed database at the slow corner with the func constraints, placement parasitics and ideal
clocks, before timing repair. Detailed placement was not run on this RTL.

.. image:: r03_placement.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - r02 (detailed placement)
     - r03 (global placement)
   * - setup WNS, func, SS
     - -486.6 ps
     - -215.7 ps
   * - setup TNS
     - -964 ns
     - -352 ns
   * - failing endpoints
     - 4,244
     - 2,757
   * - hold WNS, FF
     - -7.6 ps
     - -7.7 ps

Worst paths (func, SS)::

    u_lookup -> u_lookup        1667 endpoints  worst -177.9 ps
    u_complete -> u_complete     625 endpoints  worst -215.7 ps
    u_split -> u_split           302 endpoints  worst -103.1 ps
    top -> u_split               113 endpoints  worst -201.6 ps
    u_complete -> port:cpl_valid   1 endpoint   worst -135.4 ps
     1  -215.7 ps  levels 24  u_complete.c2_job[51] -> u_complete.outstanding[35]

Diagnosis
---------

The lookup's macro-to-compare and classify paths are down from -487 to -178 ps. The reset fanout no longer appears. The
worst path is now completion's update of its 256-entry outstanding, pending and error flag arrays, which decodes the
connection number in the same cycle. The job-queue output still feeds the split's cut arithmetic directly. These numbers
are before the sizing and buffering of timing repair, which the flow runs after the clock tree.

Still open
----------

Placed timing is not within 5% of the period (-47 ps). The next changes are a registered one-hot decode in front of the
completion flag arrays, cpl_valid straight from a flop, and a registered job at the split's input.
