r01: first placement
====================

The first complete RTL (commit 8547101, ``LOOKUP_COMPARATORS`` = 8) was taken through synthesis, the floorplan, the power
grid, scan flop swap, global and detailed placement, and a global route for congestion. Timing was read on the placed
database at the slow corner with placement parasitics, ideal clocks, 28.3 ps setup uncertainty and 5% derates. The flow
runs timing repair only after the clock tree, so these figures are before repair.

.. image:: r01_placement.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 87,651 (13,532 flops, 8,077 buffers)
   * - std-cell area after synthesis
     - 11,057 um2 (planned 7,000)
   * - core, utilization after placement
     - 301.3 x 200.9 um, 55%
   * - setup WNS / TNS, func, SS
     - -385.4 ps / -618 ns, 3,644 failing endpoints
   * - hold WNS, func, FF
     - -6.6 ps
   * - global route overflow
     - 0 (17.4% of the resources used)

Worst paths (func, SS)::

    u_lookup -> u_lookup        1672 endpoints  worst -385.4 ps
    u_write -> u_write           623 endpoints  worst -110.9 ps
    u_core_reset -> u_complete   422 endpoints  worst  -70.6 ps
    u_split -> u_split           317 endpoints  worst -152.8 ps
    top -> u_split               194 endpoints  worst -319.5 ps
     1  -385.4 ps  levels 23  u_lookup.u_desc0.u_ram/rd_out[96] -> u_lookup.f_end_lt_high[1]
     3  -373.7 ps  levels 32  u_lookup.c_last[6] -> u_lookup.u_job_queue.entries[0][712]

Diagnosis
---------

The depth is in the RTL, not in the placement. The lookup compares every descriptor straight from the macro outputs in the
cycle after the read (23 levels after a 240 ps clock-to-output), and classifies a command into its job in one more cycle of
29 to 32 levels. The split's walker computes the next piece end in 31 levels. The synchronous core reset fans out to about
13,000 flops from one synchronizer, and the ports' ready and valid gating hangs on the same net.

Fix
---

- LOOKUP_COMPARATORS set to 4 (86,083 cells, nearer the planned 50,000), which gives segments four-cycle lookup slots.
- The lookup captures macro data in registers and classifies over two cycles inside the four-cycle slot; the split computes
  its next piece a step ahead.
- The core reset is distributed through a registered copy per unit.
- Congestion needs no action at this density.
