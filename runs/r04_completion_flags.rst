r04: global placement after the completion flag and lookup operand changes
==========================================================================

The RTL of commit d9d695a was synthesized (89,120 cells: 15,145 flops, 7,824 buffers, 66,151 logic cells, 11,465 um2) and globally
placed by the CI flow in the same core as r03. Timing was read on the globally placed database at the slow corner with
the func constraints, placement parasitics and ideal clocks, before timing repair.

.. image:: r04_placement.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - r03
     - r04
   * - setup WNS, func, SS
     - -215.7 ps
     - -357.3 ps
   * - setup TNS
     - -352 ns
     - -64 ns
   * - failing endpoints
     - 2,757
     - 1,626
   * - hold WNS, FF
     - -7.7 ps
     - -6.0 ps

Worst paths (func, SS)::

    u_lookup -> u_lookup          1074 endpoints  worst -357.3 ps
    u_write -> u_complete          211 endpoints  worst -116.1 ps
    u_complete -> u_complete        65 endpoints  worst -148.3 ps
    top -> u_split                  84 endpoints  worst -126.7 ps
     1  -357.3 ps  levels 19  u_lookup.x_kind[1] -> u_lookup.u_desc3.u_ram/addr_in[7]
     5  -285.9 ps  levels 18  u_lookup.x_kind[1] -> u_lookup.u_state.u_ram/addr_in[7]

Diagnosis
---------

The completion flag arrays left the list (-216 to -148 ps in the unit) and the total negative slack fell by a factor of
five. The worst path is new: the lookup's arbiter decides the next command from the kind and step of the one ahead and
drives the macro read address in the same cycle, 19 levels into a macro pin whose setup is 50 ps with a 10% derate.

Next
----

The arbitration must be decided a cycle ahead, in the last cycle of the slot in front, so that the macro address,
enable and write data leave flops. The four-cycle slot leaves room for this without adding latency.
