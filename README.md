# rpe: receive placement engine

`rpe` is the zero-copy receive placement engine of a 2x200G TCP offload NIC, one instance per port. It checks the
checksum of each received TCP segment while staging its payload, looks up the connection's state and its ring of posted
buffers, cuts the segment at buffer and 4 KB page edges, translates IO pages to host pages and writes the bytes with
256-bit AXI4 bursts. Buffers complete in stream order once every byte is written and acknowledged; bytes that fall in no
posted buffer go to anonymous pages. It serves 256 connections, places 32 bytes a cycle at 1.0625 GHz (272 Gb/s) in ASAP7,
and carries scan, March C- memory BIST on its twelve SRAM macros, and an IEEE 1149.1 TAP.

![layout](runs/r18_routed.png)

The design is signed off: `make signoff` on run r18 gives `SIGNOFF PASS rpe: 29 passed` (antenna, rebuilt, levels,
faults and record not applicable), and the project's own target scripts pass. The RTL is frozen at commit 07e5ff4, and the
outline was set from its measured area after scan: core 304.56 x 203.04 um, die 311.04 x 207.36 um (64,497 um2, 54%
starting utilization at 3:2, see the plan, section RTL freeze). Run r13 took the frozen RTL on that outline from a clean
build folder to GDS with `make finish` and the flow of f0f7514 in 2 h 27 min at 8 threads. r17 is the timing ECO on it
(`make eco` with r13's sign-off parasitics, scripts of ed33825), and r18 the hold round on r17 (`make eco-hold` with r17's
sign-off parasitics, scripts of 5f595d5), which is the signed-off layout. The picture is r18's GDS, M2 to M6
(`flow/layout_image.py`).

## Targets and results

Sign-off figures are from `make signoff` on r18 (flow variant `eco_hold`, checkout of b43349d with the scripts of
5f595d5); `make targets` and the netlist simulations ran in the same `make signoff`.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C | sign-off, func, capture and mbist: setup +4.7 ps at SS, +122.6 ps at TT, +174.6 ps at FF; shift +589.6 ps at SS | r18, b43349d |
| placement rate | 32,000 bytes per 1,000 cycles | 32,000 (4,096-byte segments) | sign-off bench, test=workload, r18 |
| lookup to first AXI address | at most 10 cycles | 10 | sign-off bench, test=latency, r18 |
| MBIST time | under 25,000 core cycles | 20,631 in the bench; 20,651 to 20,666 in the MBIST simulations of r18's netlist | sign-off bench and `make mbistsim`, r18 |
| size | about 50,000 instances (ceiling 100,000) | 96,127 cells after synthesis; 100,165 standard cells routed after the ECO and its hold round, over twice the planned 50,000 (sign-off's size check judges the synthesised netlist, 1.5 times the ceiling) | r18, b43349d |
| insertion delay, skew | 350 ps, 80 ps at every corner | routed, extracted, with the 5% late derate: SS 340.7 / 71.4 ps (registers alone 338.3 / 69.1), TT 290.7 / 72.2, FF 267.3 / 74.4; the latest sink is descriptor macro 3's clock pin | r18, `make targets` |
| clock slew | 60 ps at TT | sign-off: 57.7 ps at `u_lookup.slot_offset[0][32]`, no clock pin over, in every mode | r18, b43349d |
| SLVT share | at most 28% | 1.48% of standard cells (1,486 of 100,165) | r18, `make targets` |
| static IR drop | 3% at 1.25 times the larger of workload and MBIST | 1.29% on VDD (8.14 mV) and 1.18% on VSS at the workload (105.4 mW, SS); 1.66% at 1.25 times the larger load, the MBIST load of 108.0 mW | r18 sign-off, `make targets` |
| scan | 16 chains within 1%, lockup latches, wiring under 4% | 16 chains of 1,048 and 1,049 flops, 6 lockup latches, at most one clock change each; scan wiring 2.50% of routed signal wire; shift simulation through every chain of r18's netlist passes | r18, `make targets`, `make scansim` |
| hold | no violation in any mode | met in every mode: +26.0 ps at SS, +15.8 ps at TT, +4.8 ps at FF | r18, b43349d |
| DRC, LVS | clean | router: 0 violations; sign-off's routing check: no marker, open or short; LVS passes; the DRC deck passes on the 135 of 672 windows that sign-off checks (119,260 markers of 19 rules that stock blocks also break are counted, not judged) | r18, b43349d |

The pending list, `signoff/pending`, is empty.

## Status

| area | closed | open |
|---|---|---|
| specification | interface, plan, review table, scan and TAP description, tester conditions; the protocol models' rules are in the plan; RTL freeze and outline | |
| protocol models | `make model`: both Murphi models pass, each fault variant fails | the models leave out sequence wrap, errors, reset and MBIST (see the plan) |
| RTL and bench | RTL frozen at 07e5ff4; twelve bench runs pass; line coverage 99.6% (2,380 of 2,389), branch coverage 99.5% (1,026 of 1,031) (r18's `make signoff`) | sign-off's twelve bench runs take 20 to 22 s on an idle machine (47.5 s were measured under load) against its 40 s guide; the errors run (282,636 cycles) cannot be shorter while the closed-drop counter passes 65,535, because 65,536 lookups take four cycles each with four comparators, and drops back to back lengthen it (348,147 cycles); an edge update carries only 16 bits of the edge (a known limitation in the plan) |
| mutants | 29 of 30 general and 19 of 20 in control logic (bars 85% and 70%) (r18's `make signoff`) | survivors: 10, staging bank 0 read enable stuck at 1 (changes only the W lanes whose strobe is 0, whose data the interface leaves unspecified); 90, lookup capture taken in every step of a command (its inputs hold from the capture step to the command's last step, so the mutant changes nothing the bench sees; a check that `make bench` binds into the lookup tests this in every run, 155,701 steps over the twelve runs, and fails when the state word is registered every cycle; sign-off's flat mutant runs cannot carry the bind; not proved, and not checked with eight comparators) |
| flow | every stage to GDS from a clean build folder with `make finish` (r13: 2 h 27 min at 8 threads, 1 h 8 min of it in detailed routing); wide clock trunk, leaf upsizing and cutting, SRAM clock buffers (far ones upsized), scan_in buffers; repair at global route with slew and setup margins; a timing ECO stage (`make eco`, r17: trunk's last buffer taken out, leaves cut, port buffers, slew, setup and hold repair, routed again in 44 min) and a hold round on its layout (`make eco-hold`, r18: 121 hold buffers, routed again in 33 min); r18 is signed off | the base flow still builds the trunk's third buffer, which the ECO takes out; 1,275 ECO hold buffers in all (1,154 in r17, 121 in r18) take the routed cells to 100,165, over twice the planned 50,000; routing the clock tree's nets again in the ECO made them longer and partly lower (r16), so the ECO keeps their wires, and only the branch nets of cut leaves are routed again |
| own scripts | floorplan, chain and placed-design checks; `make resetsim`, `mbistsim`, `scansim`, `targets`, `handoff`, `signoff`; on r18 `make signoff` ran end to end (SIGNOFF PASS; floorplan check, targets, resetsim, mbistsim and scansim pass) and `make handoff` wrote every view | `make signoff` ran on the built stages, not from a clean checkout in one go (about five hours); the ECO's own extraction, now in a session of its own, gives sign-off's SPEF but no ECO has been routed through it (r16 to r18 were given sign-off's SPEF files) |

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
| `make bench` | every bench run in Verilator, with the lookup's capture check bound in |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `finish` | flow stages; a stage is redone only when the content of its inputs changes |
| `make resetsim`, `mbistsim`, `scansim` | netlist simulations (`NETLIST=...`, by default the final netlist) |
| `make targets` | the specification's targets that `signoff` does not measure: clock insertion and skew at each corner, SLVT share, outline, chains, scan wiring, the MBIST load against the workload |
| `make handoff` | GDS, scan-inserted netlist, LEF, Liberty for each corner (one session a corner, no driving cells), SPEF, flat SDC for each mode, chain definition and TAP instruction map, then `make handoff-check`, which reads each view back against the signed layout and flat timing |
| `make signoff` | every stage to GDS, the `signoff` command and the project's own scripts, with a verdict for each (hours, outside CI) |
| `make eco` | the timing ECO on the final database against extracted parasitics (`ECO_SPEF=path/%.spef`; without it the routed database is extracted in a session of its own): the trunk's last buffer beside the tree's root taken out, far SRAM clock buffers upsized, slow leaves cut, unbuffered output ports buffered, then design, setup and hold repair, routed again in the flow variant `eco` |
| `make eco-hold` | a hold round on the timing ECO's routed layout (`ECO_HOLD_SPEF=path/%.spef` or its own extraction): hold repair alone to a 5 ps margin, routed again in the flow variant `eco_hold`, which `make signoff` and `make handoff` take (`SIGNED_VARIANT=eco` or `base` takes an earlier layout) |
| `make ci` | the test command: the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and chain check, `signoff run` of lock, design, bench, coverage and mutants, and `make bench` with the lookup's capture check bound in |

`build/` holds every result and is never committed.
