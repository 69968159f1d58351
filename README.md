# rpe: receive placement engine

`rpe` is the zero-copy receive placement engine of a 2x200G TCP offload NIC, one instance per port. It checks the
checksum of each received TCP segment while staging its payload, looks up the connection's state and its ring of posted
buffers, cuts the segment at buffer and 4 KB page edges, translates IO pages to host pages and writes the bytes with
256-bit AXI4 bursts. Buffers complete in stream order once every byte is written and acknowledged; bytes that fall in no
posted buffer go to anonymous pages. It serves 256 connections, places 32 bytes a cycle at 1.0625 GHz (272 Gb/s) in ASAP7,
and carries scan, March C- memory BIST on its twelve SRAM macros, and an IEEE 1149.1 TAP.

![layout](runs/r05_routed.png)

The design is not signed off. Run r05 took the RTL of commit 9117114 to GDS: scan stitching, the clock trunk and tree,
routing with one router marker left, and a sign-off run of every group but the function group, which CI runs. Equivalence,
the netlist bench, LVS, DRC, IR drop and power pass there; setup misses by 56.3 ps at SS, several hold and shift-mode
misses come from the constraints and the scan ports, and the clock insertion delay misses 350 ps at SS. Run r08 places the
RTL of 07e5ff4 with every endpoint met before repair (+4.3 ps), and run r07 tried a shorter clock tree, estimated at
353.6 ps at SS but with clock slews over 60 ps at TT. The RTL is not frozen. The picture is r05's GDS, M2 to M6.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C | sign-off, func: setup -56.3 ps (176 endpoints); TT +127.7 ps, FF +163.0 ps | r05, 9117114 |
| | | placed, before repair: WNS +4.3 ps, no failing endpoint (bar -47 ps) | r08, 07e5ff4 |
| placement rate | 32,000 bytes per 1,000 cycles | 32,000 (4,096-byte segments) | bench test=workload, 07e5ff4 |
| lookup to first AXI address | at most 10 cycles | 10 | bench test=latency, 07e5ff4 |
| MBIST time | under 25,000 core cycles | 20,631 | bench test=mbist, 07e5ff4 |
| size | about 50,000 instances (ceiling 100,000) | 96,139 cells after synthesis, 87,256 once the synthesis buffers are removed; 94,145 placed | r08, 07e5ff4 |
| insertion delay, skew | 350 ps, 80 ps at every corner | routed, extracted: SS 428.0 / 64.2 ps, TT 346.4 / 58.6, FF 303.4 / 56.6; new tree, placement estimate: SS 353.6 / 61.4 ps on r07 and 365.8 / 75.9 ps on r08 | r05 routed; r07; r08 |
| clock slew | 60 ps at TT | 99.6 ps at 36 register pins (sign-off); new tree on global routes: 107.7 ps, 266 pins over | r05 sign-off; r07 |
| SLVT share | at most 28% | 2.16% of standard cells | r05 final |
| static IR drop | 3% at 1.25 times the larger of workload and MBIST | 0.99% at the workload (102.8 mW, SS); 1.27% at 1.25 times the MBIST load (105.2 mW) | r05 sign-off, `make targets` |
| scan | 16 chains within 1%, lockup latches, wiring under 4% | 16 chains of 946 and 947 flops, 6 lockup latches; scan wiring 2.38% of routed signal wire | r05 final |
| hold | no violation in any mode | func -23.2 ps at SS from `scan_in[13]` (2 endpoints); shift -212.8 ps on the synchronizers' D pins (77 endpoints) | r05 sign-off |
| DRC, LVS | clean | LVS clean; DRC clean on the 131 windows drawn; one router marker (M4 spacing at the state macro) | r05 sign-off |

The open items are listed in `signoff/pending`.

## Status

| area | closed | open |
|---|---|---|
| specification | interface, plan, review table, scan and TAP description; the protocol models' rules are in the plan | outline to be fixed at RTL freeze from the measured area |
| protocol models | `make model`: both Murphi models pass, each fault variant fails | the models leave out sequence wrap, errors, reset and MBIST (see the plan) |
| RTL and bench | every unit, placed with no failing endpoint (r08); eleven bench runs pass in about 35 s; line coverage 99.6%, branch coverage 99.5% (CI run of 07e5ff4) | a test for mutant 12; an edge update carries only 16 bits of the edge (a known limitation in the plan) |
| mutants | 28 of 30 general and 18 of 20 in control logic (bars 85% and 70%), CI run on a clean clone of 07e5ff4 | survivors: 10, staging bank 0 read enable stuck at 1 (changes only unstrobed W lanes; every beat of the eleven runs compared on e0fcddb, not proved); 12, one bit of the split-sign equality in the lookup's head-against-rcv_nxt compare (needs a head buffer whose start differs from rcv_nxt by about 128 KB in the upper half, no test yet); 90, lookup capture step (its inputs change only at a command's load, argued for LOOKUP_COMPARATORS = 4 only); 95, counter high-half reset (needs 65,536 drops, about 15 s of bench time over the 40 s budget) |
| flow | every stage to GDS (r05); channel keep-outs; SRAM clock buffers; CI checks | clock insertion at SS and clock slew; input buffers on `scan_in`; shift and capture constraints for `rst_n` and the crossings; setup at SS |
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
| `make ci` | the test command: the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and chain check, and `signoff run` of lock, design, bench, coverage and mutants |

`build/` holds every result and is never committed.
