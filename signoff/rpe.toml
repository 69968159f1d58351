include = "signoff/rpe.limits.toml"
design = "design.json"

# The flow variant whose layout is judged: base (make finish), eco (make eco, the timing ECO on
# the base layout) or eco_hold (make eco-hold, its hold round), chosen with -D variant=NAME. All
# come from the netlist of base's synthesis.
[vars]
variant = "base"
frozen_start = "base/6_final.odb"

[files]
synth = "build/flow/results/asap7/rpe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rpe/$variant/6_final.odb"
gds = "build/flow/results/asap7/rpe/$variant/6_final.gds"

# The timing ECO sizes cells, adds buffers and takes out the trunk's last buffer on the routed
# layout of make finish, and keeps its logic, ports and outline. A layout signed without an ECO
# (variant base, as the flow that closes timing in its own stages gives it) is held to its placed
# database instead (-D frozen_start=base/3_place.odb): from placement on, the tree, the repairs and
# the port buffers may only add buffers, size cells, clone gates and swap like pins.
[frozen]
start = "build/flow/results/asap7/rpe/$frozen_start"
keep = ["logic", "pins", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
# The kit's models OR a write into the old word; these replace it, as the macros do.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

# Yosys's memory passes (opt_mem_widen, in the flow's synthesis) fold six register arrays into
# fewer, wider words, so that their flops carry other word and bit indices than the RTL's: the
# flow's mem.json gives increment 2 x 24 (RTL 14 x 3), f_end_window 2 x 8 (8 x 2), slot_io 2 x 96
# (8 x 24), slot_offset 2 x 64 (8 x 16), retire_entry 4 x 352 (16 x 88) and s1_vector 1 x 42
# (2 x 21). Matched by name, each folded flop met another RTL bit, and the rtl check failed on r11;
# with this entry every register and output of r11 is proved equal to the RTL.
[[retimed]]
registers = ["u_command.increment*", "u_lookup.f_end_window*", "u_lookup.slot_io*", "u_lookup.slot_offset*", "u_write.retire_entry*", "u_intake.s1_vector*"]
reason = "synthesis folds these register arrays into wider words (Yosys opt_mem_widen), so the netlist's word and bit indices are not the RTL's"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave has no wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "axi_bresp[0]"]
reason = "registers are words at haddr[15:2]; NONSEQ and SEQ act alike, so htrans[1] alone decides; bresp[1] alone marks SLVERR and DECERR"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk to clk, added when the chains are stitched"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pin of clk, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cmd_req", "u_regs.mbist_req", "u_tap.tap_mbist_req", "u_command.cmd_ack", "u_mbist.ahb_mbist_ack",
        "u_mbist.tap_mbist_ack", "u_mbist.busy", "u_mbist.done", "u_mbist.ready"]
reason = "request and acknowledge levels of the four-phase handshakes, and MBIST busy, done and core ready, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.g_copy[11].held_n"]
reason = "the MBIST controller's copy of the core's synchronized reset, read in hclk as core ready through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cmd_held"]
reason = "command word, held in hclk while the request is high and taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_command.cmd_result"]
to = ["u_regs.cmd_fail", "u_regs.result0", "u_regs.result1"]
reason = "command result, held in clk while the acknowledge is high and after it falls, through rst_n too, until the next command starts, and taken in hclk on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_regs.fail_bits", "u_tap.fail_bits"]
reason = "MBIST fail bits, set before done rises and held through rst_n until the clear step of the next run, at least 128 clk cycles after done falls, and taken only while the synchronized done is 1"

# POWER
# Each bump is fed over its 16 um pad: three points on each of the four M9 straps under it.
# The points are printed by flow/bump_sources.py from the die size (311.04 x 207.36).
[power]
sources.VDD = [
  ["M9", 10.82, 23.68], ["M9", 10.82, 28.68], ["M9", 10.82, 33.68], ["M9", 15.62, 23.68],
  ["M9", 15.62, 28.68], ["M9", 15.62, 33.68], ["M9", 20.42, 23.68], ["M9", 20.42, 28.68],
  ["M9", 20.42, 33.68], ["M9", 25.22, 23.68], ["M9", 25.22, 28.68], ["M9", 25.22, 33.68],
  ["M9", 10.82, 123.68], ["M9", 10.82, 128.68], ["M9", 10.82, 133.68], ["M9", 15.62, 123.68],
  ["M9", 15.62, 128.68], ["M9", 15.62, 133.68], ["M9", 20.42, 123.68], ["M9", 20.42, 128.68],
  ["M9", 20.42, 133.68], ["M9", 25.22, 123.68], ["M9", 25.22, 128.68], ["M9", 25.22, 133.68],
  ["M9", 60.82, 23.68], ["M9", 60.82, 28.68], ["M9", 60.82, 33.68], ["M9", 65.62, 23.68],
  ["M9", 65.62, 28.68], ["M9", 65.62, 33.68], ["M9", 70.42, 23.68], ["M9", 70.42, 28.68],
  ["M9", 70.42, 33.68], ["M9", 75.22, 23.68], ["M9", 75.22, 28.68], ["M9", 75.22, 33.68],
  ["M9", 60.82, 123.68], ["M9", 60.82, 128.68], ["M9", 60.82, 133.68], ["M9", 65.62, 123.68],
  ["M9", 65.62, 128.68], ["M9", 65.62, 133.68], ["M9", 70.42, 123.68], ["M9", 70.42, 128.68],
  ["M9", 70.42, 133.68], ["M9", 75.22, 123.68], ["M9", 75.22, 128.68], ["M9", 75.22, 133.68],
  ["M9", 110.82, 23.68], ["M9", 110.82, 28.68], ["M9", 110.82, 33.68], ["M9", 115.62, 23.68],
  ["M9", 115.62, 28.68], ["M9", 115.62, 33.68], ["M9", 120.42, 23.68], ["M9", 120.42, 28.68],
  ["M9", 120.42, 33.68], ["M9", 125.22, 23.68], ["M9", 125.22, 28.68], ["M9", 125.22, 33.68],
  ["M9", 110.82, 123.68], ["M9", 110.82, 128.68], ["M9", 110.82, 133.68], ["M9", 115.62, 123.68],
  ["M9", 115.62, 128.68], ["M9", 115.62, 133.68], ["M9", 120.42, 123.68], ["M9", 120.42, 128.68],
  ["M9", 120.42, 133.68], ["M9", 125.22, 123.68], ["M9", 125.22, 128.68], ["M9", 125.22, 133.68],
  ["M9", 160.82, 23.68], ["M9", 160.82, 28.68], ["M9", 160.82, 33.68], ["M9", 165.62, 23.68],
  ["M9", 165.62, 28.68], ["M9", 165.62, 33.68], ["M9", 170.42, 23.68], ["M9", 170.42, 28.68],
  ["M9", 170.42, 33.68], ["M9", 175.22, 23.68], ["M9", 175.22, 28.68], ["M9", 175.22, 33.68],
  ["M9", 160.82, 123.68], ["M9", 160.82, 128.68], ["M9", 160.82, 133.68], ["M9", 165.62, 123.68],
  ["M9", 165.62, 128.68], ["M9", 165.62, 133.68], ["M9", 170.42, 123.68], ["M9", 170.42, 128.68],
  ["M9", 170.42, 133.68], ["M9", 175.22, 123.68], ["M9", 175.22, 128.68], ["M9", 175.22, 133.68],
  ["M9", 210.82, 23.68], ["M9", 210.82, 28.68], ["M9", 210.82, 33.68], ["M9", 215.62, 23.68],
  ["M9", 215.62, 28.68], ["M9", 215.62, 33.68], ["M9", 220.42, 23.68], ["M9", 220.42, 28.68],
  ["M9", 220.42, 33.68], ["M9", 225.22, 23.68], ["M9", 225.22, 28.68], ["M9", 225.22, 33.68],
  ["M9", 210.82, 123.68], ["M9", 210.82, 128.68], ["M9", 210.82, 133.68], ["M9", 215.62, 123.68],
  ["M9", 215.62, 128.68], ["M9", 215.62, 133.68], ["M9", 220.42, 123.68], ["M9", 220.42, 128.68],
  ["M9", 220.42, 133.68], ["M9", 225.22, 123.68], ["M9", 225.22, 128.68], ["M9", 225.22, 133.68],
  ["M9", 260.82, 23.68], ["M9", 260.82, 28.68], ["M9", 260.82, 33.68], ["M9", 265.62, 23.68],
  ["M9", 265.62, 28.68], ["M9", 265.62, 33.68], ["M9", 270.42, 23.68], ["M9", 270.42, 28.68],
  ["M9", 270.42, 33.68], ["M9", 275.22, 23.68], ["M9", 275.22, 28.68], ["M9", 275.22, 33.68],
  ["M9", 260.82, 123.68], ["M9", 260.82, 128.68], ["M9", 260.82, 133.68], ["M9", 265.62, 123.68],
  ["M9", 265.62, 128.68], ["M9", 265.62, 133.68], ["M9", 270.42, 123.68], ["M9", 270.42, 128.68],
  ["M9", 270.42, 133.68], ["M9", 275.22, 123.68], ["M9", 275.22, 128.68], ["M9", 275.22, 133.68],
]
sources.VSS = [
  ["M9", 35.82, 73.68], ["M9", 35.82, 78.68], ["M9", 35.82, 83.68], ["M9", 40.62, 73.68],
  ["M9", 40.62, 78.68], ["M9", 40.62, 83.68], ["M9", 45.42, 73.68], ["M9", 45.42, 78.68],
  ["M9", 45.42, 83.68], ["M9", 50.22, 73.68], ["M9", 50.22, 78.68], ["M9", 50.22, 83.68],
  ["M9", 35.82, 173.68], ["M9", 35.82, 178.68], ["M9", 35.82, 183.68], ["M9", 40.62, 173.68],
  ["M9", 40.62, 178.68], ["M9", 40.62, 183.68], ["M9", 45.42, 173.68], ["M9", 45.42, 178.68],
  ["M9", 45.42, 183.68], ["M9", 50.22, 173.68], ["M9", 50.22, 178.68], ["M9", 50.22, 183.68],
  ["M9", 85.82, 73.68], ["M9", 85.82, 78.68], ["M9", 85.82, 83.68], ["M9", 90.62, 73.68],
  ["M9", 90.62, 78.68], ["M9", 90.62, 83.68], ["M9", 95.42, 73.68], ["M9", 95.42, 78.68],
  ["M9", 95.42, 83.68], ["M9", 100.22, 73.68], ["M9", 100.22, 78.68], ["M9", 100.22, 83.68],
  ["M9", 85.82, 173.68], ["M9", 85.82, 178.68], ["M9", 85.82, 183.68], ["M9", 90.62, 173.68],
  ["M9", 90.62, 178.68], ["M9", 90.62, 183.68], ["M9", 95.42, 173.68], ["M9", 95.42, 178.68],
  ["M9", 95.42, 183.68], ["M9", 100.22, 173.68], ["M9", 100.22, 178.68], ["M9", 100.22, 183.68],
  ["M9", 135.82, 73.68], ["M9", 135.82, 78.68], ["M9", 135.82, 83.68], ["M9", 140.62, 73.68],
  ["M9", 140.62, 78.68], ["M9", 140.62, 83.68], ["M9", 145.42, 73.68], ["M9", 145.42, 78.68],
  ["M9", 145.42, 83.68], ["M9", 150.22, 73.68], ["M9", 150.22, 78.68], ["M9", 150.22, 83.68],
  ["M9", 135.82, 173.68], ["M9", 135.82, 178.68], ["M9", 135.82, 183.68], ["M9", 140.62, 173.68],
  ["M9", 140.62, 178.68], ["M9", 140.62, 183.68], ["M9", 145.42, 173.68], ["M9", 145.42, 178.68],
  ["M9", 145.42, 183.68], ["M9", 150.22, 173.68], ["M9", 150.22, 178.68], ["M9", 150.22, 183.68],
  ["M9", 185.82, 73.68], ["M9", 185.82, 78.68], ["M9", 185.82, 83.68], ["M9", 190.62, 73.68],
  ["M9", 190.62, 78.68], ["M9", 190.62, 83.68], ["M9", 195.42, 73.68], ["M9", 195.42, 78.68],
  ["M9", 195.42, 83.68], ["M9", 200.22, 73.68], ["M9", 200.22, 78.68], ["M9", 200.22, 83.68],
  ["M9", 185.82, 173.68], ["M9", 185.82, 178.68], ["M9", 185.82, 183.68], ["M9", 190.62, 173.68],
  ["M9", 190.62, 178.68], ["M9", 190.62, 183.68], ["M9", 195.42, 173.68], ["M9", 195.42, 178.68],
  ["M9", 195.42, 183.68], ["M9", 200.22, 173.68], ["M9", 200.22, 178.68], ["M9", 200.22, 183.68],
  ["M9", 235.82, 73.68], ["M9", 235.82, 78.68], ["M9", 235.82, 83.68], ["M9", 240.62, 73.68],
  ["M9", 240.62, 78.68], ["M9", 240.62, 83.68], ["M9", 245.42, 73.68], ["M9", 245.42, 78.68],
  ["M9", 245.42, 83.68], ["M9", 250.22, 73.68], ["M9", 250.22, 78.68], ["M9", 250.22, 83.68],
  ["M9", 235.82, 173.68], ["M9", 235.82, 178.68], ["M9", 235.82, 183.68], ["M9", 240.62, 173.68],
  ["M9", 240.62, 178.68], ["M9", 240.62, 183.68], ["M9", 245.42, 173.68], ["M9", 245.42, 178.68],
  ["M9", 245.42, 183.68], ["M9", 250.22, 173.68], ["M9", 250.22, 178.68], ["M9", 250.22, 183.68],
  ["M9", 285.82, 73.68], ["M9", 285.82, 78.68], ["M9", 285.82, 83.68], ["M9", 290.62, 73.68],
  ["M9", 290.62, 78.68], ["M9", 290.62, 83.68], ["M9", 295.42, 73.68], ["M9", 295.42, 78.68],
  ["M9", 295.42, 83.68], ["M9", 300.22, 73.68], ["M9", 300.22, 78.68], ["M9", 300.22, 83.68],
  ["M9", 285.82, 173.68], ["M9", 285.82, 178.68], ["M9", 285.82, 183.68], ["M9", 290.62, 173.68],
  ["M9", 290.62, 178.68], ["M9", 290.62, 183.68], ["M9", 295.42, 173.68], ["M9", 295.42, 178.68],
  ["M9", 295.42, 183.68], ["M9", 300.22, 173.68], ["M9", 300.22, 178.68], ["M9", 300.22, 183.68],
]

# FAULTS
# Each of the project's own checks is run on a copy of the build with one fault planted, and must
# fail on it. Build steps rewrite the copy's files by renaming a new file over them. The netlist
# simulations take several minutes each with their builds, so their faults are planted at a release only.

# Scan enable of one flop tied low
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/tie_pin.py build/flow/results/asap7/rpe/$variant/6_final.v SE 0 --chain build/flow/results/asap7/rpe/base/rpe_scan_chains.txt 4 500"
command = "make scansim NETLIST=build/flow/results/asap7/rpe/$variant/6_final.v"
says = "chain 4: scan_out"
needs = ["build/flow/results/asap7/rpe/$variant/6_final.v"]
release = true

# Two flops swapped in the chain definition
[[fault]]
name = "chain_definition_swapped"
build = "python3 tests/faults/swap_chain_flops.py build/flow/results/asap7/rpe/base/rpe_scan_chains.txt 4 300"
command = "make scansim NETLIST=build/flow/results/asap7/rpe/$variant/6_final.v"
says = "in the definition"
needs = ["build/flow/results/asap7/rpe/$variant/6_final.v"]
release = true

# TAP output flop without its asynchronous reset
[[fault]]
name = "tap_reset_lost"
build = "python3 tests/faults/tie_pin.py build/flow/results/asap7/rpe/$variant/6_final.v RESETN 1 --instance 'u_tap.tdo$_DFF_NN0_'"
command = "make resetsim NETLIST=build/flow/results/asap7/rpe/$variant/6_final.v"
says = "tdo is x"
needs = ["build/flow/results/asap7/rpe/$variant/6_final.v"]
release = true

# Translation macro mirrored, pins to the die edge
[[fault]]
name = "translation_macro_mirrored"
build = "ODB=build/flow/results/asap7/rpe/base/3_3_place_gp.odb INSTANCE=u_translate.u_xlate1.u_ram ORIENT=MY openroad -no_init -no_splash -exit tests/faults/flip_macro.tcl"
command = "make floorplan-check FLOORPLAN_ODB=build/flow/results/asap7/rpe/base/3_3_place_gp.odb"
says = "u_xlate1.u_ram pins face east"
needs = ["build/flow/results/asap7/rpe/base/3_3_place_gp.odb"]

# Chain 9 cut in the middle
[[fault]]
name = "scan_input_cut"
build = "ODB=build/flow/results/asap7/rpe/base/3_3_place_gp.odb DEFINITION=build/flow/results/asap7/rpe/base/rpe_scan_chains.txt CHAIN=9 POSITION=500 openroad -no_init -no_splash -exit tests/faults/cut_scan_input.tcl"
command = "make floorplan-check FLOORPLAN_ODB=build/flow/results/asap7/rpe/base/3_3_place_gp.odb"
says = "scan flops on no chain"
needs = ["build/flow/results/asap7/rpe/base/3_3_place_gp.odb"]

# Lockup latch of chain 7 left out of the final layout
[[fault]]
name = "lockup_latch_dropped"
build = "ODB=build/flow/results/asap7/rpe/$variant/6_final.odb LATCH=scan_lockup_7 openroad -no_init -no_splash -exit tests/faults/drop_lockup.tcl"
command = "make targets-chains ODB=build/flow/results/asap7/rpe/$variant/6_final.odb TARGETS_THREADS=2"
says = "without a lockup latch"
needs = ["build/flow/results/asap7/rpe/$variant/6_final.odb"]

# Completion status without an output delay
[[fault]]
name = "completion_status_unconstrained"
patch = "tests/faults/completion_status_unconstrained.patch"
command = "make flow-check FLOW_CORES=2"
says = "unconstrained endpoints"
needs = ["build/flow/results/asap7/rpe/base/3_3_place_gp.odb"]

# False path from a port held by case analysis
[[fault]]
name = "test_mode_false_path"
patch = "tests/faults/test_mode_false_path.patch"
command = "make flow-check FLOW_CORES=2"
says = "exception matches no path"
needs = ["build/flow/results/asap7/rpe/base/3_3_place_gp.odb"]

# Workload drop within its bar, MBIST load above 3%
# The comparison runs on a fixture of r18's figures (sign-off's drop with the bump array, the
# workload and MBIST powers), since a full make signoff empties the report that it reads.
[[fault]]
name = "mbist_load_over_drop"
build = "python3 tests/faults/raise_ir_drop.py tests/faults/power_load/report.json 2.38"
command = "python3 flow/check_power_load.py tests/faults/power_load tests/faults/power_load/mbist_power.log"
says = "FAIL MBIST load"

# Range table fail bit held clear
[[fault]]
name = "range_fail_bit_held"
build = "python3 tests/faults/tie_pin.py build/flow/results/asap7/rpe/$variant/6_final.v D 0 --instance 'u_complete.u_ranges.u_collar.fail$_SDFFE_PP0P_'"
command = "make mbistsim NETLIST=build/flow/results/asap7/rpe/$variant/6_final.v"
says = "expected done with fail bits 800"
needs = ["build/flow/results/asap7/rpe/$variant/6_final.v"]
release = true
