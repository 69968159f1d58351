# CLOSURE IN THE FLOW STAGES (make CLOSURE=flow)
# Read by config.mk in the stages from the clock tree on when make's CLOSURE is flow. The tree is
# built as release 1.0's timing ECO left it on the signed layout, and timing is closed before
# detailed routing, at every corner that sign-off times, so that the routed layout needs no ECO
# round that routes the whole block again. The stages before the tree are those of release 1.0.

# The trunk's last buffer is not built: the tree's root is fed from the second (clock_tree.tcl).
export RPE_TRUNK_BUFFERS = 2

# Hold is repaired at the typical corner too, which sign-off times with the others.
export CORNERS = slow typ fast
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The minimum input delays of clk are lowered by this much (ps) from the tree on (closure_procs.tcl).
export RPE_INPUT_HOLD_MARGIN = 20

# The global-route step mends the leaves and repairs timing in closure_route.tcl, in place of the
# stock incremental repair. On r13 the stock repair at global route left, after detailed routing,
# setup 12.2 ps short at SS (repaired to 30 ps, on 8 endpoints) and 43 pins over the slew limit at
# SS (repaired with a slew margin of 35%, worst 0.353 ns against 0.32): the setup margin is
# raised. r20's slew margin of 45% added 2,237 buffers at global route and still left 11 pins
# over the limit; 35% leaves the few that it misses to the ECO's slew buffers, and keeps the
# routed block nearer release 1.0's cell count.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/closure_route.tcl
export RPE_LEAF_SLEW_GRT = 50
export RPE_SLEW_MARGIN_GRT = 35
export RPE_SETUP_MARGIN_GRT = 45

# The stock metric reports of each stage are read by no check here, and took about 4 minutes a
# stage at the tree and at global route; the figures come from the closure's own reports and from
# sign-off.
export SKIP_REPORT_METRICS = 1
