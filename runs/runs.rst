Runs
====

Slow-corner setup and fast-corner hold are for the func mode unless stated. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - std-cell area (um2)
     - record
   * - r01
     - 8547101
     - detailed placement, global route
     - -385.4
     - -618
     - -6.6
     - 0
     - \-
     - 11,057
     - r01_first_placement.rst
   * - r02
     - ff3673d
     - detailed placement, global route
     - -486.6
     - -964
     - -7.6
     - 0
     - \-
     - 12,698 (placed)
     - r02_four_comparators.rst
   * - r03
     - 5b31e62
     - global placement
     - -215.7
     - -352
     - -7.7
     - \-
     - \-
     - 11,413 (synthesis)
     - r03_lookup_pipeline.rst
   * - r04
     - d9d695a
     - global placement
     - -357.3
     - -64
     - -6.0
     - \-
     - \-
     - 11,465 (synthesis)
     - r04_completion_flags.rst
