# rpe: receive placement engine

`rpe` is the zero-copy receive placement engine of a 2x200G TCP offload NIC, one instance per port. It checks the
checksum of each received TCP segment while staging its payload, looks up the connection's state and its ring of posted
buffers, cuts the segment at buffer and 4 KB page edges, translates IO pages to host pages and writes the bytes with
256-bit AXI4 bursts. Buffers complete in stream order once every byte is written and acknowledged; bytes that fall in no
posted buffer go to anonymous pages. It serves 256 connections, places 32 bytes a cycle at 1.0625 GHz (272 Gb/s) in ASAP7,
and carries scan, March C- memory BIST on its twelve SRAM macros, and an IEEE 1149.1 TAP.

![layout](runs/r05_routed.png)

The design is not signed off. The RTL is frozen at commit 07e5ff4, and the outline was set from its measured area after
scan: core 304.56 x 203.04 um, die 311.04 x 207.36 um (64,497 um2, 54% starting utilization at 3:2, see the plan, section
RTL freeze). Run r11 takes the frozen RTL on that outline through every stage with `make finish`. Run r05 took an earlier
RTL (9117114) to GDS and through sign-off, where setup missed by 56.3 ps at SS and the clock insertion delay missed 350 ps
at SS. The picture is r05's GDS, M2 to M6.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C | sign-off, func: setup -56.3 ps (176 endpoints); TT +127.7 ps, FF +163.0 ps | r05, 9117114 |
| | | global route, after repair: WNS +25.0 ps at SS (12 endpoints under the 30 ps repair margin) | r11, 2d48544 |
| placement rate | 32,000 bytes per 1,000 cycles | 32,000 (4,096-byte segments) | bench test=workload, CI run of 2d48544 |
| lookup to first AXI address | at most 10 cycles | 10 | bench test=latency, CI run of 2d48544 |
| MBIST time | under 25,000 core cycles | 20,631 | bench test=mbist, CI run of 2d48544 |
| size | about 50,000 instances (ceiling 100,000) | 96,139 cells after synthesis, 87,348 once the synthesis buffers are removed | r11, 07e5ff4 |
| insertion delay, skew | 350 ps, 80 ps at every corner | placement estimate after the tree: SS 359.3 / 67.6 ps (registers alone 346.1 / 54.4), TT 301.4 / 68.5, FF 273.1 / 70.6; routed, extracted (old tree): SS 428.0 / 64.2 ps | r11, 2d48544; r05 |
| clock slew | 60 ps at TT | 99.6 ps at 36 register pins on the old tree (sign-off); new tree on global routes, before repair: 5 pins over, worst 67.7 ps | r05 sign-off; r10 |
| SLVT share | at most 28% | 2.16% of standard cells | r05 final |
| static IR drop | 3% at 1.25 times the larger of workload and MBIST | 0.99% at the workload (102.8 mW, SS); 1.27% at 1.25 times the MBIST load (105.2 mW) | r05 sign-off, `make targets` |
| scan | 16 chains within 1%, lockup latches, wiring under 4% | 16 chains of 1,048 and 1,049 flops, 6 lockup latches (r11); scan wiring 2.38% of routed signal wire (r05) | r11 placed; r05 final |
| hold | no violation in any mode | func -23.2 ps at SS from `scan_in[13]` (2 endpoints, now buffered); shift -23.2 ps from the same ports | r05 sign-off with the constraints of b9f8b28 |
| DRC, LVS | clean | LVS clean; DRC clean on the 131 windows drawn; one router marker (M4 spacing at the state macro, since given a 2.16 um gap) | r05 sign-off |

The open items are listed in `signoff/pending`.

## Status

| area | closed | open |
|---|---|---|
| specification | interface, plan, review table, scan and TAP description, tester conditions; the protocol models' rules are in the plan; RTL freeze and outline | |
| protocol models | `make model`: both Murphi models pass, each fault variant fails | the models leave out sequence wrap, errors, reset and MBIST (see the plan) |
| RTL and bench | RTL frozen at 07e5ff4; twelve bench runs pass; line coverage 99.6%, branch coverage 99.5% (CI run on a clean clone of 2d48544) | the bench takes about 47 s against sign-off's 40 s budget since the errors run carries the closed-drop counter past 65,535; an edge update carries only 16 bits of the edge (a known limitation in the plan) |
| mutants | 29 of 30 general and 19 of 20 in control logic (bars 85% and 70%) with the errors run of 3cb3fc2 | survivors: 10, staging bank 0 read enable stuck at 1 (changes only the W lanes whose strobe is 0, whose data the interface leaves unspecified); 90, lookup capture step (its inputs change only at a command's load, argued for LOOKUP_COMPARATORS = 4 only, not proved) |
| flow | every stage to GDS (r05); wide clock trunk, leaf upsizing and cutting, SRAM clock buffers, scan_in buffers; repair at global route with slew and setup margins; a post-route timing ECO stage (`make eco`) | r11 sign-off; the ECO's routing step has not run |
| own scripts | floorplan, chain and placed-design checks; `make resetsim`, `mbistsim`, `scansim`, `targets`, `handoff`, `signoff`; the reset, MBIST and scan shift simulations and every target script but the SS insertion pass on r05's final database | `make handoff` and the full `make signoff` have not run end to end |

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
| `make eco` | a timing ECO on the final database against extracted parasitics (`ECO_SPEF=path/%.spef`), routed again in the flow variant `eco` |
| `make ci` | the test command: the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and chain check, and `signoff run` of lock, design, bench, coverage and mutants |

`build/` holds every result and is never committed.
