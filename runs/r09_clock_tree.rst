r09: wide trunk, cut leaves and scan input buffers
==================================================

r09 took r08's placement (RTL 07e5ff4, core 301.32 × 200.88 um) through the tree, global and detailed routing with the
flow of 9db90e4. The tree stage was run outside make, with the flow's scripts, at 8 threads.

Diagnosis
---------

On r08's tree the latest register at SS (placement estimate) sat behind a trunk that took 131.8 ps to reach the centre
and a leaf whose last register arrived 25 ps after its buffer::

     1   23.7   19.2   26.8   33.2 ^ clk_trunk_1/Y (BUFx24_ASAP7_75t_SL)
     1   24.1   22.3   50.3   83.4 ^ clk_trunk_2/Y (BUFx24_ASAP7_75t_SL)
     1    4.2   15.8   48.4  131.8 ^ clk_trunk_3/Y (BUFx24_ASAP7_75t_SL)
     4   50.4   45.7   26.8  158.6 ^ clkbuf_0_clk_trunk_end/Y (BUFx16f_ASAP7_75t_SL)
     ...
    50   35.2   28.5   48.1 1229.1 ^ clkbuf_leaf_89_clk_trunk_end/Y (BUFx16f_ASAP7_75t_SL)
                88.9   25.1 1254.2 ^ u_lookup.g_compare[3].g_source_staged.operand_part[42]$_DFFE_PP_/CLK

Each 125 um trunk segment spends about half of its 50 ps in the 32 nm wire. The slow leaves are the ones whose registers
are strung out along a channel, and they also hold the clock pins over 60 ps at TT.

Fixes
-----

- The trunk is drawn 160 nm wide on M6 and M7, the next width that their width tables allow.
- After the tree is built, every leaf whose worst clock-pin slew at SS is over a threshold is cut in two along the longer
  side of its registers' box. A copy of the leaf buffer on the same input net drives the second half.
- Each ``scan_in`` port gets a BUFx4 beside its pin (sign-off's port-buffer item, and the hold miss from ``scan_in[13]``).
- Repair at global route keeps a slew margin of 20% and a setup margin of 30 ps.

Trials on r08's placement, 2 threads each, before repair. The placement estimate does not see the wire width, so the
trunk was judged on global routes:

.. list-table::
   :header-rows: 1

   * - trial
     - leaves cut
     - SS insertion / skew, placement (ps)
     - SS insertion / skew, global routes (ps)
     - trunk end at SS, global routes (ps)
     - TT clock-pin slew, global routes
   * - cut over 75 ps
     - 2
     - 359.5 / 69.6
     - \-
     - \-
     - \-
   * - cut over 65 ps
     - 5
     - 359.5 / 69.6
     - 390.3 / 73.0
     - 139.5
     - worst 62.0 ps, 28 pins over 60
   * - cut over 55 ps
     - 11
     - 359.6 / 69.6
     - \-
     - \-
     - \-
   * - cut over 65 ps, 160 nm trunk
     - 5
     - 359.5 / 69.6
     - 359.8 / 75.5
     - 106.6
     - worst 65.6 ps, 56 pins over 60

The global-route estimate reads about 30 ps above the placement estimate on the same tree. On r05 the placement estimate
had matched the routed insertion within 2 ps.

Clock tree and global route
---------------------------

The flow cut 13 of 347 leaves at 50 ps::

    [INFO FLW-0952] round 1: 347 leaves, worst clock-pin slew 102.5 ps at the slow corner, 13 over 50 ps
    [INFO FLW-0952] round 2: 360 leaves, worst clock-pin slew 45.2 ps at the slow corner, 0 over 50 ps

Repair after the tree took setup from -31.1 to +0.79 ps and added 2,228 hold buffers. Global routing found no overflow::

    Total          7757395       1376518           17.74%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - global route
     - before repair
     - after repair
   * - slew misses (20% margin)
     - 85
     - 0 (130 buffers)
   * - setup WNS at SS (ps)
     - -89.3 (2,682 endpoints under the 30 ps margin)
     - +17.5 (65 under the margin)
   * - hold
     - 583 endpoints
     - met with the 10 ps margin (812 buffers)

r08 had read -109.9 ps before repair at the same stage. The clock on the global routes of r09:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
   * - SS
     - 394.9
     - 111.8
   * - TT
     - 334.1
     - 109.6
   * - FF
     - 305.3
     - 110.2

The late registers are ``u_lookup.desc_word``, under ``clk_split_4``. Four of the 13 cut leaves hang on one branch buffer,
``clkbuf_5_13__f_clk_trunk_end``, whose load rose to 80.3 fF. The cut copy stands 46 um from that buffer, and its output
came 107.5 ps after the branch buffer's output at SS. Cutting a leaf after the tree is built leaves the branches above it
unbalanced, so the next tree has to cut the stretched clusters before the tree builder balances them.

Outcome
-------

Detailed routing of r09 was started and did not finish: the machine that ran it was replaced. No detailed-route,
extraction or sign-off figure exists for r09. The tree of 2d48544 clusters registers within 50 um before the tree is
balanced and allows at most one cut copy for each branch net; on the frozen outline's global routes it read SS 346.1 ps
insertion and 61.2 ps skew before repair (record r10).
