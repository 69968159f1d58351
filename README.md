# rpe: receive placement engine

`rpe` is the zero-copy receive placement engine of a 2x200G TCP offload NIC, one instance per port. It checks the
checksum of each received TCP segment while staging its payload, looks up the connection's state and its ring of posted
buffers, cuts the segment at buffer and 4 KB page edges, translates IO pages to host pages and writes the bytes with
256-bit AXI4 bursts. Buffers complete in stream order once every byte is written and acknowledged; bytes that fall in no
posted buffer go to anonymous pages. It serves 256 connections, places 32 bytes a cycle at 1.0625 GHz (272 Gb/s) in ASAP7,
and carries scan, March C- memory BIST on its twelve SRAM macros, and an IEEE 1149.1 TAP.

![layout](runs/r25_routed.png)

## Release 1.3

Release 1.3 is run r25 (record r25, picture `runs/r25_routed.png`): the layout of release 1.2's RTL with one repair.
After `hresetn` alone the first transfer now reads MBIST_STATUS and STATUS as the core's state, because the MBIST
busy and done filter, the views behind it and the fail bits keep that state through `hresetn`, as the synchronizers
in front of them do (review table, L12). Two directed cases test it inside the bench's twelve runs (`test=resets`,
`test=mbist_traffic`), and both fail on release 1.2's RTL and pass on this one. Nothing else changed in the RTL, the
constraints or the flow.

r25 is `make signoff SIGNOFF_ARGS="-j 14 --record"` in a fresh clone with an empty build folder, at 8 threads, in
two starts. The clock's gate on the global-route estimate stopped the first (skew 85.5 ps at SS against 80 ps); the
second, with `ROUTE_GATE=`, kept every stage up to global routing and ran from detailed routing on. It gives
`SIGNOFF PASS rpe: 30 passed; not applicable: antenna, rebuilt, levels, record`, with the floorplan check, `resetsim`, `mbistsim`, `scansim` and `make targets` passing.
Sign-off's gatesim passes the twelve bench runs, the new cases among them, on r25's synthesized and signed
netlists from three random starts and all ones (24 of 24). No release run of r25 had ended at this commit, and `make handoff-check`
fails its SDC part on r25 because sign-off wrote the macros' six derate lines in another order (record r25).

Against release 1.2 (r24) it signs with setup +7.3 ps at SS (r24 +18.4), hold +9.2 ps at FF (+7.8), insertion and skew 330.3 / 78.0 ps at SS
(319.6 / 71.3), and 102,035 routed standard cells (101,562). Its synthesis came out different in the lookup, and the
global-route step repaired from -202.6 ps (r24 -93.2) with more SLVT cells (3,223 against 2,228); the ECO's skew step
brought the clock's spread at FF from 79.1 to 78.1 ps, and the ECO's routing took three attempts (87 min), two of them
stopped by DRT-1231 on nets that the ECO had not changed. Three aims of release 1.1 are still missed and stand in
`signoff/pending` (below).

To rebuild it from a checkout: `make signoff SIGNOFF_ARGS="-j 14"` (r25's stages to the signed GDS add up to 4 h 10 min, and sign-off with the own scripts and `make targets` took about 37 min more; add
`ROUTE_GATE=`, or the clock's gate stops it before detailed routing as it stopped r25), then
`make handoff ROUTE_GATE=`, which writes the hand-off views into `build/handoff` and reads each one back. `FLOW_CORES` must stay
8 for the stages to repeat.

## Release 1.2

Release 1.2 is commit 139a39e with run r24 (record r24, picture `runs/r24_routed.png`): the layout of release 1.1's
RTL with five functional repairs, each found at the block's ports and tested by a directed case inside the twelve
bench runs (review table, L7 to L11). An edge update carries the whole 32-bit edge, a full edge report buffer no
longer loses a newer report, MBIST_STATUS and MBIST_STAT never show half of a change, a read after `rst_n` alone that
shows done shows its run's fail bits, and STATUS.core_ready reads 0 while MBIST drains or runs. The flow chose SRAM
clock feeds with a bound on the longest distance and routed a feed more than 10 um from its pin on M6 and M7.
`signoff run signoff/rpe.toml --release` on r24's build gave `SIGNOFF PASS rpe: 31 passed; not applicable: antenna,
rebuilt, levels`, with setup +18.4 ps at SS, hold +7.8 ps at FF, insertion and skew 319.6 / 71.3 ps at SS and
101,562 routed standard cells. Its integration notes are those of commit 139a39e, and a checkout of it rebuilds it.

## Release 1.1

Release 1.1 is commit a6a64e2 with run r23, and brought the flow that `make signoff` still builds (`CLOSURE=flow`, the
default from this release on): the tree that release 1.0's ECO left is built in the tree step, the leaves are judged again and timing is
repaired at SS, TT and FF on global-route parasitics, the clock's targets are checked on the global-route estimate
before detailed routing, the block is routed once, and one timing ECO round mends what the extraction finds, routed
again on the routed block (plan, section Closure in the flow). r23 is one `make signoff CLOSURE=flow SIGNOFF_ARGS="-j 14 --record"`
from a fresh clone with an empty build folder, at 8 threads on an idle machine: every stage to GDS, then
`SIGNOFF PASS rpe: 30 passed; not applicable: antenna, rebuilt, levels, record`, with the floorplan check, `resetsim`,
`mbistsim`, `scansim` and `make targets` passing (record r23). `signoff run signoff/rpe.toml --release` on r23's build
at that commit, with an `--out` of its own, gives
`SIGNOFF PASS rpe: 31 passed; not applicable: antenna, rebuilt, levels` (37 min at `-j 10`; the record check holds it to `runs/signoff.csv`, 24 of 24, and the faults check catches 10 of 10). Its picture is
`runs/r23_routed.png` (`make layout-image`: the twelve macros, the standard-cell area, the clock trunk from the
southwest corner and the pin groups).

Against release 1.0 (r19) it signs with setup +2.2 ps at SS (r19 +4.7), hold +5.3 ps at FF (+4.8), insertion and skew
322.7 / 67.5 ps at SS (340.7 / 71.4), 274.1 / 69.3 at TT and 251.9 / 72.7 at FF, clock slew 48.7 ps at TT (57.7), and
routes the block once from empty plus the ECO's routing on the routed block (r19: three routings). Four of the
release's aims were missed: setup at SS under r19's +4.7 ps (the ECO's routing took
8.5 ps from its repair's +10.7 ps), 100,759 routed standard cells against r19's 100,165 (690 hold buffers of the ECO's
12 ps margin), the ECO's routing still runs on the whole block (63 min with one attempt lost to DRT-1231), and
`make signoff` took 3 h 55 min against 3 h (r19's rebuild: 4 h 05 min on an idle machine). r24 met the first; the other three stand in `signoff/pending`.

r23 took 3 h 25 min to the signed GDS (base flow 2 h 9 min, timing ECO 1 h 15 min), then about 22 min of sign-off with
the own scripts beside it and 5 min of `make targets`; `make handoff` took 10 min. Release 1.1's RTL is the frozen RTL
of 07e5ff4, and its integration notes are those of commit 0176bd8. A checkout of a6a64e2 rebuilds it.

## Release 1.0

Release 1.0 is commit 5602baf with run r19 (record r19, picture `runs/r19_routed.png`); `make signoff CLOSURE=eco`
still builds its flow: the trunk of three buffers, the timing ECO and the hold round, each on its own extraction, each
routing the whole block again. `signoff run signoff/rpe.toml --release` on r19's build at that commit gives
`SIGNOFF PASS rpe: 31 passed; not applicable: antenna, rebuilt, levels`. r19 took 4 h 40 min to the signed GDS (base
flow 2 h 42 min, timing ECO 1 h 5 min, hold round 53 min), then 29 min of sign-off and 12 min of own scripts; its
integration notes are those of commit 5602baf.

The flow closure took four runs to release: r20 (record r20) missed the SS insertion target (357.9 ps) when the ECO's
router reworked the trunk's end net; r21 (record r21) missed insertion and skew at every corner (366.0 / 101.4 ps at SS)
through descriptor macro 1's clock feed, left on M3 to M5 by the global-route step; r22 (record r22) chose the SRAM
clock feeds by wire, rebuilt the upper clock nets' global routes on M6 and M7 and added the clock's gate before
detailed routing, and met the targets on its routed layout, but its ECO routing was stopped; r23 repeated r22's flow
from a clean checkout, figure for figure up to the ECO's repair, and signed it.

The RTL is frozen at 07e5ff4, and the outline was set from its measured area after scan: core 304.56 x 203.04 um, die
311.04 x 207.36 um (64,497 um2, 54% starting utilization at 3:2, see the plan, section RTL freeze).

## Targets and results

Every figure below is from r25's `make signoff` (release 1.3) (sign-off and the own scripts in it), with the
specification's corners: setup at SS (0.63 V, 100 C), hold at SS, TT and FF, with 5% derates on cells and nets and 10%
on the macros. Figures marked (estimate) rest on the SRAMs' typical-only views, derated, or on the specification's
estimated macro powers.

| target | specification | measured on r25 | from |
|---|---|---|---|
| clock | 1.0625 GHz (941 ps) at SS in every mode, setup uncertainty 3% | func, capture and mbist: setup +7.3 ps at SS (`u_lookup.c_state[35]` to `u_lookup.u_job_queue.entries[0][248]`), +112.1 ps at TT, +153.5 ps at FF; shift (100 MHz): +577.6 ps at SS; TNS 0 (paths into and out of the macros: estimate) | sign-off, slack |
| hold | no violation in any mode at any corner, hold uncertainty 8 ps | +25.9 ps at SS, +15.8 ps at TT, +9.2 ps at FF, the same in every mode | sign-off, slack |
| input budgets | segment stream 330 ps, post port 420 ps, AHB-Lite 900 ps | constrained as given in every mode (sign-off's sdc and constrained checks pass) and met within the setup and hold figures above | sign-off, sdc, constrained, slack |
| output budgets | AXI4 write 515 ps, completion 420 ps, AHB-Lite 900 ps | the same; worst output +26.4 ps at SS (`axi_wdata[111]`) | sign-off, slack |
| insertion delay, skew | at most 350 ps and 80 ps at every corner | routed, extracted, with the 5% late derate: SS 330.3 / 78.0 ps, TT 280.5 / 76.1, FF 257.5 / 77.4; the latest sink is descriptor macro 3's clock pin at every corner (registers alone: SS 325.5 / 73.2 ps) | `make targets` |
| clock slew | 60 ps at TT (limit of the specification's limits file) | 49.9 ps, no clock pin over, in every mode | sign-off, clocks |
| SLVT share | at most 28% of instances | 3.16% of standard cells (3,223 of 102,035) | `make targets` |
| static IR drop | at most 3% per rail at 1.25 times the larger of the workload and MBIST loads (macro powers: estimate) | at the workload (106.6 mW at SS): VDD 1.98% (12.5 mV), VSS 1.64%, fed at 12 bumps a supply at the 50 um pitch; 2.54% at 1.25 times the larger load, the MBIST load of 109.4 mW (estimate) | sign-off, ir; `make targets` |
| scan | 16 chains within 1%, a lockup latch at each clock change, scan wiring at most 4% of routed signal wire | 16 chains of 1,061 and 1,062 flops, 6 lockup latches, at most one clock change each; chain wiring 2.51% (the scan enable tree, counted apart, is 2.92%); the shift simulation through every chain of the netlist passes | `make targets`, `make scansim` |
| MBIST | March C- on all twelve macros at speed, within 25,000 cycles, per-macro pass and fail through the TAP and AHB-Lite | 20,637 cycles in the bench; 20,651 to 20,666 in the six netlist simulations, each injected macro fault read as its own fail bit through both ports | sign-off bench; `make mbistsim` |
| placement rate | 32 bytes a cycle | 32,000 bytes per 1,000 cycles (4,096-byte segments) | sign-off bench, test=workload |
| lookup to first AXI4 address | at most 10 cycles | 10 | sign-off bench, test=latency |
| outline, edges, clock entry | 3:2 at 54% starting utilization; intake west, AXI4 east, post and completion north, AHB-Lite, TAP and scan south; clock at the southwest corner | die 311.04 x 207.36 um (64,497 um2); every pin on its edge; the trunk starts at the southwest corner | floorplan check; hand-off LEF check |
| layers | signals on M1 to M7, power on M8 and M9 from bumps at 50 um pitch | routing on M2 to M7; M8 and M9 straps, 24 bump sites (12 a supply) in a staggered array at the 50 um pitch | sign-off, routing and grid |
| size | about 50,000 instances (estimate; ceiling 100,000 in the limits) | 96,274 cells after synthesis; 102,035 standard cells routed, over twice the estimate (sign-off's size check judges the synthesized netlist) | sign-off, size |
| DRC, LVS | clean | router: 0 violations; sign-off's routing check: no marker, open or short; LVS passes; the DRC deck passes on the 135 of 672 windows that sign-off checks (119,141 markers of 19 rules that stock blocks also break are counted, not judged) | sign-off, routing, drc, lvs |

The pending list, `signoff/pending`, holds three rows of the project's own, the aims of release 1.1 that r25 still
misses: routed cells over r19's 100,165, the ECO's routing of the whole block, and `make signoff` over 3 h. Sign-off
has no row there.

## Status

| area | closed | open |
|---|---|---|
| specification | interface, plan, review table, scan and TAP description, tester conditions, integration notes; the protocol models' rules are in the plan; RTL freeze and outline | |
| protocol models | `make model`: both Murphi models pass, each fault variant fails | the models leave out sequence wrap, errors, reset and MBIST (see the plan) |
| RTL and bench | RTL frozen at 07e5ff4 for releases 1.0 and 1.1, then the five repairs (0db201c), laid out and signed as release 1.2 (r24), then the MBIST status registers without their `hresetn` reset (3bbab45), laid out and signed as release 1.3 (r25); twelve bench runs pass, with a directed case for each repair, and pass on r25's synthesized and signed netlists from three random starts and all ones (sign-off's gatesim); line coverage 99.6% (2,432 of 2,442), branch coverage 99.4% (1,045 of 1,051) (r25's sign-off) | `make bench` took 24 s for the twelve runs beside a layout run, and sign-off's bench 61 s in CI on a loaded machine, against its 40 s guide; the errors run (282,636 cycles) cannot be shorter while the closed-drop counter passes 65,535, because 65,536 lookups take four cycles each with four comparators, and drops back to back lengthen it (348,147 cycles); the TAP half of the MBIST status case cannot fail in Verilator, whose two synchronizers never resolve one edge on different `tck` edges; the `hresetn` cases check the fail bits across `hresetn` at one `rst_n` offset only (the third `hclk` edge), since the run's injected fault lasts through one MBIST run; with `LOOKUP_COMPARATORS` = 8 (set in a copy of the RTL) five runs fail on the bench's lookup capture check alone, which assumes two compare passes; the power-up condition for STATUS and MBIST_STATUS (interface specification, Resets) is read from the RTL, not simulated |
| mutants | 28 of 30 general and 19 of 20 in control logic (bars 85% and 70%) (r25's sign-off) | survivors: 16, the TAP's MBIST request without its reset (a request that `trst_n` cuts short may start one run or none, so the bench's ports cannot tell the two apart, and in two-state simulation the flop starts at 0; `make resetsim` starts it unknown but was not run on this mutant); 10, staging bank 0 read enable stuck at 1 (changes only the W lanes whose strobe is 0, whose data the interface leaves unspecified); 90, lookup capture taken in every step of a command (its inputs hold from the capture step to the command's last step, so the mutant changes nothing the bench sees; a check that `make bench` binds into the lookup tests this in every run, 155,701 steps over the twelve runs, and fails when the state word is registered every cycle; sign-off's flat mutant runs cannot carry the bind; not proved, and not checked with eight comparators) |
| flow | release 1.3 (`CLOSURE=flow`, the default; r25 from a fresh clone in two starts, the second with `ROUTE_GATE=`), release 1.2 (r24, restarted from the stage each change touched) and release 1.1 (r23 from a fresh clone): the tree that release 1.0's ECO left built in the tree step (trunk of two buffers, output ports buffered), SRAM clock feeds chosen with a bound on the longest distance (r24; by the wire they add in r23), far feeds routed on M6 and M7 (r24), leaves judged again, the upper clock nets' global routes rebuilt on M6 and M7, timing repaired at SS, TT and FF on global-route parasitics, the clock's targets checked on the global-route estimate before detailed routing, one detailed routing of the block and one timing ECO round (r25: 689 added and 3 resized cells and 4 threshold swaps, hold to 12 ps, its routing in three attempts; r24: 723 added, one attempt) with up to five routing attempts against DRT-1231; release 1.0 (`CLOSURE=eco`) reproduces r13 to r19 | the clock's gate on the global-route estimate stopped r25 (skew 85.5 ps at SS), whose signed layout meets the targets (78.0 ps), so `make signoff` and `make handoff` of this release need `ROUTE_GATE=`; the extra 10 ps at descriptor macro 3's pin come from the tree above its feed and were not traced; the ECO still routes on the whole routed block (r25: 5,211 s in three attempts, two lost to DRT-1231; r24: 2,250 s); 102,035 routed standard cells (r25) against r19's 100,165, of which 689 are the ECO's hold buffers; r25's stages from an empty build folder add up to 4 h 10 min and its sign-off with targets to about 37 min, against the 3 h aimed at for `make signoff`; the global-route estimate reads setup 46.6 ps optimistic on average at SS, about 18 ps of it in the pins' via stacks, which the estimate does not model (record r23); why the global router leaves upper clock nets off their clock layers is not found (the flow rebuilds their routes instead) |
| own scripts | floorplan, chain and placed-design checks, `make resetsim`, `mbistsim`, `scansim`, `targets`, all passing in r25's `make signoff`; each seen to fail on a fault planted in a copy (sign-off's faults check: 6 faults in every run, 4 netlist-simulation faults at a release, tried on r18's identical build) | the scan enable tree (2.92% of routed signal wire on r25) is reported apart from the 4% scan wiring figure, which is held to the chains; counted together the two would exceed 4% |
| hand-off | release 1.2 (r24, at 38961dc): `signoff run --release` passes; release 1.3 (r25): `make handoff ROUTE_GATE=` writes the views and `make handoff-check` passes FILES, LEF and TIMING; `make handoff` writes GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF, flat SDC for the four modes, the chain definition and the TAP instruction map, and `make handoff-check` reads each back (see the integration notes, section Views as read) | r25 has no ended release run; `make handoff-check` fails its SDC part on r25 only on the order of the macros' derate lines, since it compares line by line; the timing models carry no on-chip variation and only the latest clock-to-output, so hold at the top must be judged flat; the IDCODE manufacturer field is 0 until integration sets it in the RTL; the GDS refers to the SRAM macros without their layouts |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM models used by every simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and case generator; Murphi models of the protocol and of the lookup pipeline |
| `tests/cases/` | case files written by `model/gen_cases.py` |
| `tests/faults/` | the faults that sign-off plants in copies of the project to see the project's own checks fail |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | ORFS configuration and the block's floorplan, pin, power grid, scan, clock tree, routing, check and target scripts |
| `netsim/` | netlist simulations of reset, MBIST with an injected fault, and scan shift |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan (the specification), interface, scan and TAP, review table, integration notes |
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
| `make global-route-clock` | the clock's targets (insertion, skew, clock slew at SS, TT and FF) on the global-route database's estimate; with `CLOSURE=flow` a prerequisite of `make route`, so that detailed routing does not start on a tree that misses them (`ROUTE_GATE=` routes without it); logs in `build/targets_grt` |
| `make resetsim`, `mbistsim`, `scansim` | netlist simulations (`NETLIST=...`, by default the final netlist) |
| `make targets` | the specification's targets that `signoff` does not measure: clock insertion and skew at each corner, SLVT share, outline, chains, scan wiring, the MBIST load against the workload |
| `make handoff` | GDS, scan-inserted netlist, LEF, Liberty for each corner (one session a corner, no driving cells), SPEF, flat SDC for each mode, chain definition and TAP instruction map, then `make handoff-check`, which reads each view back against the signed layout and flat timing |
| `make signoff` | every stage to GDS, the `signoff` command with the own scripts that read only the layout beside it, then `make targets`, with a verdict for each (hours, outside CI); `CLOSURE=flow` (the default) builds release 1.2's flow (that of release 1.1 with the SRAM clock feed changes): timing closed before detailed routing and the layout of one timing ECO round signed; `CLOSURE=eco` builds release 1.0 (two ECO rounds) |
| `make eco` | the timing ECO on the final database against its own extraction in a session of its own (or `ECO_SPEF=path/%.spef`): slow leaves cut, far SRAM clock buffers upsized, the leaf buffers of the earliest registers made smaller while the clock spread at FF is over 78 ps, unbuffered output ports buffered, then design, setup and hold repair (hold to 12 ps with `CLOSURE=flow`), routed again on the routed block in the flow variant `eco`; it takes out the trunk's last buffer where it stands beside the tree's root (release 1.0's trunk of three) |
| `make eco-hold` | release 1.0's hold round on the timing ECO's routed layout (`ECO_HOLD_SPEF=path/%.spef` or its own extraction): hold repair alone to a 5 ps margin, in the flow variant `eco_hold` (`SIGNED_VARIANT` chooses the layout that `make signoff` and `make handoff` take) |
| `make compare-estimates` | the slack of the tree step's placement estimate and of the global-route estimate against the routed layout's own extraction, endpoint by endpoint (setup at SS, hold at FF) |
| `make ci` | the test command: the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan and chain check, `signoff run` of lock, design, bench, coverage and mutants, and `make bench` with the lookup's capture check bound in |

`build/` holds every result and is never committed.
