r10: tree trials on the frozen outline
======================================

r10 placed the frozen RTL (07e5ff4) in the outline of 7a746a4 (core 304.56 × 203.04 um) with the flow at 4 threads, and
tried three clock trees on that placement, each taken through global routing (3 threads, no repair) and timed with
OpenROAD's global-route parasitics at each corner. The figures are over every sink, macros included, before timing
repair. The run was not carried further: its machine was replaced, and the full run of the chosen tree is r11.

Trials
------

.. list-table::
   :header-rows: 1

   * - tree
     - SS insertion / skew (ps)
     - TT insertion / skew (ps)
     - FF insertion / skew (ps)
     - TT clock-pin slew over 60 ps
   * - clusters within 60 um, every leaf over 50 ps at SS cut (flow of 9db90e4)
     - 352.7 / 78.1
     - \-
     - \-
     - \-
   * - clusters within 50 um, no cut
     - 341.0 / 61.2
     - 283.6 / \-
     - 256.3 / \-
     - 68 pins, worst 74.3 ps
   * - clusters within 50 um; a leaf over 45 ps at SS first takes a BUFx24, then is cut, one cut copy for each branch net
       (flow of 2d48544)
     - 346.1 / 61.2
     - 287.4 / 61.4
     - 258.9 / 62.4
     - 5 pins, worst 67.7 ps

Diagnosis
---------

Cutting a leaf after the tree is balanced lengthens the branch above it: in r09, four cut copies on one branch buffer
raised its load to 80.3 fF and made that branch the latest at SS. Clustering within 50 um before balancing removes most
of the stretched leaves, so that only a few need cutting, and one cut copy for each branch net bounds the added load.
Upsizing a leaf buffer first settles most leaves without a cut.

Outcome
-------

The tree of 2d48544 met 350 ps and 80 ps at every corner on these global routes, before repair, with 5 clock pins over
60 ps of slew at TT. On the narrow trunk of r09 the global-route estimate read about 30 ps above the placement
estimate, and on r05 the placement estimate had matched the routed insertion within 2 ps; which estimate predicts the
routed tree here is not known, so the routed figures of r11 decide.
