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
