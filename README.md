# rpe: receive placement engine

`rpe` is the zero-copy receive placement engine of a 2x200G TCP offload NIC, one instance per port. It checks the
checksum of each received TCP segment while staging its payload, looks up the connection's state and its ring of posted
buffers, cuts the segment at buffer and 4 KB page edges, translates IO pages to host pages and writes the bytes with
256-bit AXI4 bursts. Buffers complete in stream order once every byte is written and acknowledged; bytes that fall in no
posted buffer go to anonymous pages. It serves 256 connections, places 32 bytes a cycle at 1.0625 GHz (272 Gb/s) in ASAP7,
and carries scan, March C- memory BIST on its twelve SRAM macros, and an IEEE 1149.1 TAP.

![layout](runs/r05_global_route.png)

The design is not signed off. Run r05 took the RTL of commit 9117114 through scan stitching, the clock tree and global
routing with no overflow, and its setup is within 2.2 ps after repair on the flow's own estimates; its detailed routing,
the GDS and the sign-off run are still to come, and the clock insertion delay misses 350 ps at the slow corner before
routing. The RTL is not frozen: the placed design still misses the bar of -47 ps before repair (run r06, -245 ps). The
picture is r05's globally routed database.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C | placed, before repair: WNS -245.0 ps, TNS -22.9 ns | r06, b283e89 |
| | | after repair at global route (flow estimate): WNS -2.2 ps on one endpoint | r05, 9117114 |
| placement rate | 32,000 bytes per 1,000 cycles | 32,000 (4,096-byte segments) | bench test=workload, b283e89 |
| lookup to first AXI address | at most 10 cycles | 10 | bench test=latency, b283e89 |
| MBIST time | under 25,000 core cycles | 20,631 | bench test=mbist, b283e89 |
| size | about 50,000 instances (ceiling 100,000) | 88,628 cells after synthesis (11,412 um2); 94,566 at b283e89 | r05, r06 |
| insertion delay, skew | 350 ps, 80 ps at every corner | SS 429.7 / 60.9 ps, TT 344.6 / 53.8, FF 299.3 / 51.0 (tree before repair, placement estimate) | r05, 9117114 |
| SLVT share | at most 28% | 0.18% before routing (the clock buffers) | r05 |
| static IR drop | 2.4% at the workload (3% at 1.25 times) | not measured | |
| scan | 16 chains within 1%, lockup latches, wiring under 4% | 16 chains of 946 and 947 flops, 6 lockup latches; scan connections 3.9% of the signal nets' half-perimeter (routed share not measured) | r05 |
| hold, FF | no violation in any mode | repaired in the flow with 1,374 buffers after the tree and 570 after global route; sign-off not run | r05 |

The open items are listed in `signoff/pending`.

## Status

| area | closed | open |
|---|---|---|
| specification | interface, plan, review table, scan and TAP description; the protocol models' rules are in the plan | outline to be fixed at RTL freeze from the measured area |
| protocol models | `make model`: both Murphi models pass, each fault variant fails | the models leave out sequence wrap, errors, reset and MBIST (see the plan) |
| RTL and bench | every unit; eleven bench runs pass in about 25 s; line coverage 99.5%, branch coverage 99.4% (CI run of 8a8031f) | placed timing (lookup compare operands, completion error flag, split first region); an edge update carries only 16 bits of the edge (a known limitation in the plan) |
| mutants | 28 of 30 general and 18 of 20 in control logic (bars 85% and 70%), mutation run on e0fcddb | survivors: staging bank 0 enable (changes only unstrobed W lanes; every beat of the eleven runs compared, not proved), the collar's compare register losing its reset (the core reset spans two clk edges, after which the register is 0 as before; argued, not proved), lookup capture step (its inputs change only at a command's load, argued for LOOKUP_COMPARATORS = 4 only), counter 4 high-half reset (needs 65,536 drops, about 15 s of bench time over the 40 s budget) |
| flow | synthesis, floorplan, power grid to M9, scan swap and stitching, placement, clock trunk and tree, global routing; CI checks | detailed routing, GDS, clock insertion at SS, sign-off of the routed database, IR, DRC, LVS |
| own scripts | floorplan, chain and placed-design checks; `make resetsim`, `mbistsim`, `scansim`, `targets`, `handoff`, `signoff` | the reset, MBIST and scan shift simulations pass on r05's globally routed netlist; nothing has run on a final netlist yet |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM models used by every simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and case generator; Murphi models of the protocol and of the lookup pipeline |
| `tests/cases/` | case files written by `model/gen_cases.py` |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | ORFS configuration and the block's floorplan, pin, power grid, scan, clock tree, routing, check and target scripts |
| `netsim/` | netlist simulations of reset, MBIST with an injected fault, and scan shift |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan (the specification), interface, scan and TAP, review table |
| `runs/` | table of runs and a record of each deciding run |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD, Yosys (with `read_slang`),
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Verilator, Icarus Verilog, KLayout, Python 3 and, outside CI,
`rumur` (Debian package) for the Murphi models.

## Use

| command | what it does |
|---|---|
| `make bench` | every bench run in Verilator |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `finish` | flow stages; a stage is redone only when the content of its inputs changes |
| `make resetsim`, `mbistsim`, `scansim` | netlist simulations (`NETLIST=...`, by default the final netlist) |
| `make targets` | the specification's targets that `signoff` does not measure: clock insertion and skew at each corner, SLVT share, outline, chains, scan wiring, the MBIST load against the workload |
| `make handoff` | GDS, scan-inserted netlist, LEF, Liberty for each corner, SPEF, flat SDC for each mode, chain definition |
| `make signoff` | every stage to GDS, the `signoff` command and the project's own scripts, with a verdict for each (hours, outside CI) |
| `make ci` | the test command: the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and chain check, and `signoff run` of lock, design, bench, coverage and mutants |

`build/` holds every result and is never committed.
