# rpe: receive placement engine

`rpe` is the zero-copy receive placement engine of a 2x200G TCP offload NIC, one instance per port. It checks the
checksum of each received TCP segment while staging its payload, looks up the connection's state and its ring of posted
buffers, cuts the segment at buffer and 4 KB page edges, translates IO pages to host pages and writes the bytes with
256-bit AXI4 bursts. Buffers complete in stream order once every byte is written and acknowledged; bytes that fall in no
posted buffer go to anonymous pages. It serves 256 connections, places 32 bytes a cycle at 1.0625 GHz (272 Gb/s) in ASAP7,
and carries scan, March C- memory BIST on its twelve SRAM macros, and an IEEE 1149.1 TAP.

![placement](runs/r04_placement.png)

The design is not signed off. The globally placed database of run r04 misses setup by 357 ps at the slow corner before
timing repair (one path family, the lookup's macro read address), and no clock tree, routing or GDS exists yet.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C | WNS -357.3 ps, TNS -64 ns after global placement, before repair | r04, d9d695a |
| placement rate | 32,000 bytes per 1,000 cycles | 32,000 (4,096-byte segments) | bench test=workload, 59168b6 |
| lookup to first AXI address | at most 10 cycles | 10 | bench test=latency, bbe866a |
| MBIST time | under 25,000 core cycles | 20,631 | bench test=mbist, 59168b6 |
| size | about 50,000 instances (ceiling 100,000) | 89,120 cells after synthesis (11,465 um2) | r04, d9d695a |
| insertion delay, skew | 350 ps, 80 ps | not measured (no clock tree yet) | |
| SLVT share | at most 28% | not measured | |
| static IR drop | 2.4% at the workload (3% at 1.25 times) | not measured | |
| scan | 16 chains within 1%, lockup latches, wiring under 4% | scan flops swapped, chains not stitched | |
| hold, FF | no violation in any mode | -6.0 ps (func, before repair) | r04, d9d695a |

The open items are listed in `signoff/pending`.

## Status

| area | closed | open |
|---|---|---|
| specification | interface, plan, review table; the protocol models' rules are in the plan | outline to be fixed at RTL freeze from the measured area |
| protocol models | `make model`: both Murphi models pass, each fault variant fails | the models leave out sequence wrap, errors, reset and MBIST (see the plan) |
| RTL and bench | every unit; eleven bench runs pass in about 15 s | an edge update carries only 16 bits of the edge (a known limitation in the plan) |
| mutants | 28 of 30 general (93%, bar 85%) and 16 of 20 in control logic (80%, bar 70%), commit d9d695a | survivors: write engine `act_prime` and staging `read_bank0` (both argued equivalent at the ports, not proved), lookup capture step, counter high-half reset, MBIST fail clear and drain count |
| flow | synthesis, floorplan, power grid to M9, scan flop swap, placement; CI checks | timing closure, clock tree, scan stitching, routing, GDS, IR, DRC, LVS |
| own scripts | floorplan and placed-design checks | scan shift simulation, four-state reset simulation, MBIST netlist fault simulation, clock and IR scripts |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM models used by every simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and case generator; Murphi models of the protocol and of the lookup pipeline |
| `tests/cases/` | case files written by `model/gen_cases.py` |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | ORFS configuration and the block's floorplan, pin, power grid, scan and check scripts |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan (the specification), interface, review table |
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
| `make synth`, `make floorplan`, `make place` | flow stages; a stage is redone only when the content of its inputs changes |
| `make ci` | the test command: `signoff run` of lock, design, bench and mutants, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check |

`build/` holds every result and is never committed.
