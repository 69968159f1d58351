r02: placement at four comparators
==================================

The RTL of commit ff3673d (``LOOKUP_COMPARATORS`` = 4, the post floor, CLOSE order and hresetn fixes) was taken through
detailed placement in a core of 301.3 x 200.9 um. Timing was read at the slow corner on the placed database with the
func constraints, placement parasitics and ideal clocks, before timing repair.

.. image:: r02_placement.png
   :width: 600

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 87,495 (11,060 um2)
   * - cells after placement
     - 93,353 with 13,799 scan flops (12,698 um2), 54% utilization with macros and taps
   * - setup WNS / TNS, func, SS
     - -486.6 ps / -964 ns, 4,244 failing endpoints
   * - hold WNS, FF
     - -7.6 ps
   * - global route
     - 0 overflow at 17% of the resources, 859 mm of wire

Worst paths (func, SS)::

    u_lookup -> u_lookup          1711 endpoints  worst -486.6 ps
    u_split -> u_split             874 endpoints  worst -189.5 ps
    u_complete -> u_complete       701 endpoints  worst -443.9 ps
    u_core_reset -> u_lookup       189 endpoints  worst -118.2 ps
    top -> u_split                 175 endpoints  worst -303.3 ps

Diagnosis
---------

Four comparators alone do not shorten the cycles that fail. The lookup still compares from the macro outputs and pushes a
720-bit job whose write enable comes out of a 31-level cut compare. Completion decodes the connection number and updates
256-entry flag arrays in the same cycle. The split's cut arithmetic starts at an unnamed job-queue flop. The flow SDC left
``test_mode`` free with a 282 ps input budget, so the reset bypass mux put every flop behind that port; sign-off holds
``test_mode`` constant in every mode.

Fix
---

Commit 5b31e62: the lookup registers the macro words and classifies in the spare cycles of its four-cycle slot, the
split walks a step ahead, the core reset leaves through a registered copy per unit, the write engine's W port becomes a
four-entry buffer, counters carry between 16-bit halves. The flow SDC holds ``test_mode`` at 0 (run r03 onwards).
