include = "signoff/rpe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/rpe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rpe/base/6_final.odb"
gds = "build/flow/results/asap7/rpe/base/6_final.gds"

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
reason = "command result, held in clk while the acknowledge is high and taken in hclk on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_regs.fail_bits", "u_tap.dr_shift"]
reason = "MBIST fail bits, static once done is set and sampled only while the synchronized done is 1"

# POWER
# Each bump is fed over its 16 um pad: three points on each of the four M9 straps under it.
[power]
sources.VDD = [
  ["M9", 9.2, 22.6], ["M9", 9.2, 27.6], ["M9", 9.2, 32.6], ["M9", 14.0, 22.6],
  ["M9", 14.0, 27.6], ["M9", 14.0, 32.6], ["M9", 18.8, 22.6], ["M9", 18.8, 27.6],
  ["M9", 18.8, 32.6], ["M9", 23.6, 22.6], ["M9", 23.6, 27.6], ["M9", 23.6, 32.6],
  ["M9", 9.2, 72.6], ["M9", 9.2, 77.6], ["M9", 9.2, 82.6], ["M9", 14.0, 72.6],
  ["M9", 14.0, 77.6], ["M9", 14.0, 82.6], ["M9", 18.8, 72.6], ["M9", 18.8, 77.6],
  ["M9", 18.8, 82.6], ["M9", 23.6, 72.6], ["M9", 23.6, 77.6], ["M9", 23.6, 82.6],
  ["M9", 9.2, 122.6], ["M9", 9.2, 127.6], ["M9", 9.2, 132.6], ["M9", 14.0, 122.6],
  ["M9", 14.0, 127.6], ["M9", 14.0, 132.6], ["M9", 18.8, 122.6], ["M9", 18.8, 127.6],
  ["M9", 18.8, 132.6], ["M9", 23.6, 122.6], ["M9", 23.6, 127.6], ["M9", 23.6, 132.6],
  ["M9", 9.2, 172.6], ["M9", 9.2, 177.6], ["M9", 9.2, 182.6], ["M9", 14.0, 172.6],
  ["M9", 14.0, 177.6], ["M9", 14.0, 182.6], ["M9", 18.8, 172.6], ["M9", 18.8, 177.6],
  ["M9", 18.8, 182.6], ["M9", 23.6, 172.6], ["M9", 23.6, 177.6], ["M9", 23.6, 182.6],
  ["M9", 59.2, 22.6], ["M9", 59.2, 27.6], ["M9", 59.2, 32.6], ["M9", 64.0, 22.6],
  ["M9", 64.0, 27.6], ["M9", 64.0, 32.6], ["M9", 68.8, 22.6], ["M9", 68.8, 27.6],
  ["M9", 68.8, 32.6], ["M9", 73.6, 22.6], ["M9", 73.6, 27.6], ["M9", 73.6, 32.6],
  ["M9", 59.2, 72.6], ["M9", 59.2, 77.6], ["M9", 59.2, 82.6], ["M9", 64.0, 72.6],
  ["M9", 64.0, 77.6], ["M9", 64.0, 82.6], ["M9", 68.8, 72.6], ["M9", 68.8, 77.6],
  ["M9", 68.8, 82.6], ["M9", 73.6, 72.6], ["M9", 73.6, 77.6], ["M9", 73.6, 82.6],
  ["M9", 59.2, 122.6], ["M9", 59.2, 127.6], ["M9", 59.2, 132.6], ["M9", 64.0, 122.6],
  ["M9", 64.0, 127.6], ["M9", 64.0, 132.6], ["M9", 68.8, 122.6], ["M9", 68.8, 127.6],
  ["M9", 68.8, 132.6], ["M9", 73.6, 122.6], ["M9", 73.6, 127.6], ["M9", 73.6, 132.6],
  ["M9", 59.2, 172.6], ["M9", 59.2, 177.6], ["M9", 59.2, 182.6], ["M9", 64.0, 172.6],
  ["M9", 64.0, 177.6], ["M9", 64.0, 182.6], ["M9", 68.8, 172.6], ["M9", 68.8, 177.6],
  ["M9", 68.8, 182.6], ["M9", 73.6, 172.6], ["M9", 73.6, 177.6], ["M9", 73.6, 182.6],
  ["M9", 109.2, 22.6], ["M9", 109.2, 27.6], ["M9", 109.2, 32.6], ["M9", 114.0, 22.6],
  ["M9", 114.0, 27.6], ["M9", 114.0, 32.6], ["M9", 118.8, 22.6], ["M9", 118.8, 27.6],
  ["M9", 118.8, 32.6], ["M9", 123.6, 22.6], ["M9", 123.6, 27.6], ["M9", 123.6, 32.6],
  ["M9", 109.2, 72.6], ["M9", 109.2, 77.6], ["M9", 109.2, 82.6], ["M9", 114.0, 72.6],
  ["M9", 114.0, 77.6], ["M9", 114.0, 82.6], ["M9", 118.8, 72.6], ["M9", 118.8, 77.6],
  ["M9", 118.8, 82.6], ["M9", 123.6, 72.6], ["M9", 123.6, 77.6], ["M9", 123.6, 82.6],
  ["M9", 109.2, 122.6], ["M9", 109.2, 127.6], ["M9", 109.2, 132.6], ["M9", 114.0, 122.6],
  ["M9", 114.0, 127.6], ["M9", 114.0, 132.6], ["M9", 118.8, 122.6], ["M9", 118.8, 127.6],
  ["M9", 118.8, 132.6], ["M9", 123.6, 122.6], ["M9", 123.6, 127.6], ["M9", 123.6, 132.6],
  ["M9", 109.2, 172.6], ["M9", 109.2, 177.6], ["M9", 109.2, 182.6], ["M9", 114.0, 172.6],
  ["M9", 114.0, 177.6], ["M9", 114.0, 182.6], ["M9", 118.8, 172.6], ["M9", 118.8, 177.6],
  ["M9", 118.8, 182.6], ["M9", 123.6, 172.6], ["M9", 123.6, 177.6], ["M9", 123.6, 182.6],
  ["M9", 159.2, 22.6], ["M9", 159.2, 27.6], ["M9", 159.2, 32.6], ["M9", 164.0, 22.6],
  ["M9", 164.0, 27.6], ["M9", 164.0, 32.6], ["M9", 168.8, 22.6], ["M9", 168.8, 27.6],
  ["M9", 168.8, 32.6], ["M9", 173.6, 22.6], ["M9", 173.6, 27.6], ["M9", 173.6, 32.6],
  ["M9", 159.2, 72.6], ["M9", 159.2, 77.6], ["M9", 159.2, 82.6], ["M9", 164.0, 72.6],
  ["M9", 164.0, 77.6], ["M9", 164.0, 82.6], ["M9", 168.8, 72.6], ["M9", 168.8, 77.6],
  ["M9", 168.8, 82.6], ["M9", 173.6, 72.6], ["M9", 173.6, 77.6], ["M9", 173.6, 82.6],
  ["M9", 159.2, 122.6], ["M9", 159.2, 127.6], ["M9", 159.2, 132.6], ["M9", 164.0, 122.6],
  ["M9", 164.0, 127.6], ["M9", 164.0, 132.6], ["M9", 168.8, 122.6], ["M9", 168.8, 127.6],
  ["M9", 168.8, 132.6], ["M9", 173.6, 122.6], ["M9", 173.6, 127.6], ["M9", 173.6, 132.6],
  ["M9", 159.2, 172.6], ["M9", 159.2, 177.6], ["M9", 159.2, 182.6], ["M9", 164.0, 172.6],
  ["M9", 164.0, 177.6], ["M9", 164.0, 182.6], ["M9", 168.8, 172.6], ["M9", 168.8, 177.6],
  ["M9", 168.8, 182.6], ["M9", 173.6, 172.6], ["M9", 173.6, 177.6], ["M9", 173.6, 182.6],
  ["M9", 209.2, 22.6], ["M9", 209.2, 27.6], ["M9", 209.2, 32.6], ["M9", 214.0, 22.6],
  ["M9", 214.0, 27.6], ["M9", 214.0, 32.6], ["M9", 218.8, 22.6], ["M9", 218.8, 27.6],
  ["M9", 218.8, 32.6], ["M9", 223.6, 22.6], ["M9", 223.6, 27.6], ["M9", 223.6, 32.6],
  ["M9", 209.2, 72.6], ["M9", 209.2, 77.6], ["M9", 209.2, 82.6], ["M9", 214.0, 72.6],
  ["M9", 214.0, 77.6], ["M9", 214.0, 82.6], ["M9", 218.8, 72.6], ["M9", 218.8, 77.6],
  ["M9", 218.8, 82.6], ["M9", 223.6, 72.6], ["M9", 223.6, 77.6], ["M9", 223.6, 82.6],
  ["M9", 209.2, 122.6], ["M9", 209.2, 127.6], ["M9", 209.2, 132.6], ["M9", 214.0, 122.6],
  ["M9", 214.0, 127.6], ["M9", 214.0, 132.6], ["M9", 218.8, 122.6], ["M9", 218.8, 127.6],
  ["M9", 218.8, 132.6], ["M9", 223.6, 122.6], ["M9", 223.6, 127.6], ["M9", 223.6, 132.6],
  ["M9", 209.2, 172.6], ["M9", 209.2, 177.6], ["M9", 209.2, 182.6], ["M9", 214.0, 172.6],
  ["M9", 214.0, 177.6], ["M9", 214.0, 182.6], ["M9", 218.8, 172.6], ["M9", 218.8, 177.6],
  ["M9", 218.8, 182.6], ["M9", 223.6, 172.6], ["M9", 223.6, 177.6], ["M9", 223.6, 182.6],
  ["M9", 259.2, 22.6], ["M9", 259.2, 27.6], ["M9", 259.2, 32.6], ["M9", 264.0, 22.6],
  ["M9", 264.0, 27.6], ["M9", 264.0, 32.6], ["M9", 268.8, 22.6], ["M9", 268.8, 27.6],
  ["M9", 268.8, 32.6], ["M9", 273.6, 22.6], ["M9", 273.6, 27.6], ["M9", 273.6, 32.6],
  ["M9", 259.2, 72.6], ["M9", 259.2, 77.6], ["M9", 259.2, 82.6], ["M9", 264.0, 72.6],
  ["M9", 264.0, 77.6], ["M9", 264.0, 82.6], ["M9", 268.8, 72.6], ["M9", 268.8, 77.6],
  ["M9", 268.8, 82.6], ["M9", 273.6, 72.6], ["M9", 273.6, 77.6], ["M9", 273.6, 82.6],
  ["M9", 259.2, 122.6], ["M9", 259.2, 127.6], ["M9", 259.2, 132.6], ["M9", 264.0, 122.6],
  ["M9", 264.0, 127.6], ["M9", 264.0, 132.6], ["M9", 268.8, 122.6], ["M9", 268.8, 127.6],
  ["M9", 268.8, 132.6], ["M9", 273.6, 122.6], ["M9", 273.6, 127.6], ["M9", 273.6, 132.6],
  ["M9", 259.2, 172.6], ["M9", 259.2, 177.6], ["M9", 259.2, 182.6], ["M9", 264.0, 172.6],
  ["M9", 264.0, 177.6], ["M9", 264.0, 182.6], ["M9", 268.8, 172.6], ["M9", 268.8, 177.6],
  ["M9", 268.8, 182.6], ["M9", 273.6, 172.6], ["M9", 273.6, 177.6], ["M9", 273.6, 182.6],
]
sources.VSS = [
  ["M9", 34.2, 22.6], ["M9", 34.2, 27.6], ["M9", 34.2, 32.6], ["M9", 39.0, 22.6],
  ["M9", 39.0, 27.6], ["M9", 39.0, 32.6], ["M9", 43.8, 22.6], ["M9", 43.8, 27.6],
  ["M9", 43.8, 32.6], ["M9", 48.6, 22.6], ["M9", 48.6, 27.6], ["M9", 48.6, 32.6],
  ["M9", 34.2, 72.6], ["M9", 34.2, 77.6], ["M9", 34.2, 82.6], ["M9", 39.0, 72.6],
  ["M9", 39.0, 77.6], ["M9", 39.0, 82.6], ["M9", 43.8, 72.6], ["M9", 43.8, 77.6],
  ["M9", 43.8, 82.6], ["M9", 48.6, 72.6], ["M9", 48.6, 77.6], ["M9", 48.6, 82.6],
  ["M9", 34.2, 122.6], ["M9", 34.2, 127.6], ["M9", 34.2, 132.6], ["M9", 39.0, 122.6],
  ["M9", 39.0, 127.6], ["M9", 39.0, 132.6], ["M9", 43.8, 122.6], ["M9", 43.8, 127.6],
  ["M9", 43.8, 132.6], ["M9", 48.6, 122.6], ["M9", 48.6, 127.6], ["M9", 48.6, 132.6],
  ["M9", 34.2, 172.6], ["M9", 34.2, 177.6], ["M9", 34.2, 182.6], ["M9", 39.0, 172.6],
  ["M9", 39.0, 177.6], ["M9", 39.0, 182.6], ["M9", 43.8, 172.6], ["M9", 43.8, 177.6],
  ["M9", 43.8, 182.6], ["M9", 48.6, 172.6], ["M9", 48.6, 177.6], ["M9", 48.6, 182.6],
  ["M9", 84.2, 22.6], ["M9", 84.2, 27.6], ["M9", 84.2, 32.6], ["M9", 89.0, 22.6],
  ["M9", 89.0, 27.6], ["M9", 89.0, 32.6], ["M9", 93.8, 22.6], ["M9", 93.8, 27.6],
  ["M9", 93.8, 32.6], ["M9", 98.6, 22.6], ["M9", 98.6, 27.6], ["M9", 98.6, 32.6],
  ["M9", 84.2, 72.6], ["M9", 84.2, 77.6], ["M9", 84.2, 82.6], ["M9", 89.0, 72.6],
  ["M9", 89.0, 77.6], ["M9", 89.0, 82.6], ["M9", 93.8, 72.6], ["M9", 93.8, 77.6],
  ["M9", 93.8, 82.6], ["M9", 98.6, 72.6], ["M9", 98.6, 77.6], ["M9", 98.6, 82.6],
  ["M9", 84.2, 122.6], ["M9", 84.2, 127.6], ["M9", 84.2, 132.6], ["M9", 89.0, 122.6],
  ["M9", 89.0, 127.6], ["M9", 89.0, 132.6], ["M9", 93.8, 122.6], ["M9", 93.8, 127.6],
  ["M9", 93.8, 132.6], ["M9", 98.6, 122.6], ["M9", 98.6, 127.6], ["M9", 98.6, 132.6],
  ["M9", 84.2, 172.6], ["M9", 84.2, 177.6], ["M9", 84.2, 182.6], ["M9", 89.0, 172.6],
  ["M9", 89.0, 177.6], ["M9", 89.0, 182.6], ["M9", 93.8, 172.6], ["M9", 93.8, 177.6],
  ["M9", 93.8, 182.6], ["M9", 98.6, 172.6], ["M9", 98.6, 177.6], ["M9", 98.6, 182.6],
  ["M9", 134.2, 22.6], ["M9", 134.2, 27.6], ["M9", 134.2, 32.6], ["M9", 139.0, 22.6],
  ["M9", 139.0, 27.6], ["M9", 139.0, 32.6], ["M9", 143.8, 22.6], ["M9", 143.8, 27.6],
  ["M9", 143.8, 32.6], ["M9", 148.6, 22.6], ["M9", 148.6, 27.6], ["M9", 148.6, 32.6],
  ["M9", 134.2, 72.6], ["M9", 134.2, 77.6], ["M9", 134.2, 82.6], ["M9", 139.0, 72.6],
  ["M9", 139.0, 77.6], ["M9", 139.0, 82.6], ["M9", 143.8, 72.6], ["M9", 143.8, 77.6],
  ["M9", 143.8, 82.6], ["M9", 148.6, 72.6], ["M9", 148.6, 77.6], ["M9", 148.6, 82.6],
  ["M9", 134.2, 122.6], ["M9", 134.2, 127.6], ["M9", 134.2, 132.6], ["M9", 139.0, 122.6],
  ["M9", 139.0, 127.6], ["M9", 139.0, 132.6], ["M9", 143.8, 122.6], ["M9", 143.8, 127.6],
  ["M9", 143.8, 132.6], ["M9", 148.6, 122.6], ["M9", 148.6, 127.6], ["M9", 148.6, 132.6],
  ["M9", 134.2, 172.6], ["M9", 134.2, 177.6], ["M9", 134.2, 182.6], ["M9", 139.0, 172.6],
  ["M9", 139.0, 177.6], ["M9", 139.0, 182.6], ["M9", 143.8, 172.6], ["M9", 143.8, 177.6],
  ["M9", 143.8, 182.6], ["M9", 148.6, 172.6], ["M9", 148.6, 177.6], ["M9", 148.6, 182.6],
  ["M9", 184.2, 22.6], ["M9", 184.2, 27.6], ["M9", 184.2, 32.6], ["M9", 189.0, 22.6],
  ["M9", 189.0, 27.6], ["M9", 189.0, 32.6], ["M9", 193.8, 22.6], ["M9", 193.8, 27.6],
  ["M9", 193.8, 32.6], ["M9", 198.6, 22.6], ["M9", 198.6, 27.6], ["M9", 198.6, 32.6],
  ["M9", 184.2, 72.6], ["M9", 184.2, 77.6], ["M9", 184.2, 82.6], ["M9", 189.0, 72.6],
  ["M9", 189.0, 77.6], ["M9", 189.0, 82.6], ["M9", 193.8, 72.6], ["M9", 193.8, 77.6],
  ["M9", 193.8, 82.6], ["M9", 198.6, 72.6], ["M9", 198.6, 77.6], ["M9", 198.6, 82.6],
  ["M9", 184.2, 122.6], ["M9", 184.2, 127.6], ["M9", 184.2, 132.6], ["M9", 189.0, 122.6],
  ["M9", 189.0, 127.6], ["M9", 189.0, 132.6], ["M9", 193.8, 122.6], ["M9", 193.8, 127.6],
  ["M9", 193.8, 132.6], ["M9", 198.6, 122.6], ["M9", 198.6, 127.6], ["M9", 198.6, 132.6],
  ["M9", 184.2, 172.6], ["M9", 184.2, 177.6], ["M9", 184.2, 182.6], ["M9", 189.0, 172.6],
  ["M9", 189.0, 177.6], ["M9", 189.0, 182.6], ["M9", 193.8, 172.6], ["M9", 193.8, 177.6],
  ["M9", 193.8, 182.6], ["M9", 198.6, 172.6], ["M9", 198.6, 177.6], ["M9", 198.6, 182.6],
  ["M9", 234.2, 22.6], ["M9", 234.2, 27.6], ["M9", 234.2, 32.6], ["M9", 239.0, 22.6],
  ["M9", 239.0, 27.6], ["M9", 239.0, 32.6], ["M9", 243.8, 22.6], ["M9", 243.8, 27.6],
  ["M9", 243.8, 32.6], ["M9", 248.6, 22.6], ["M9", 248.6, 27.6], ["M9", 248.6, 32.6],
  ["M9", 234.2, 72.6], ["M9", 234.2, 77.6], ["M9", 234.2, 82.6], ["M9", 239.0, 72.6],
  ["M9", 239.0, 77.6], ["M9", 239.0, 82.6], ["M9", 243.8, 72.6], ["M9", 243.8, 77.6],
  ["M9", 243.8, 82.6], ["M9", 248.6, 72.6], ["M9", 248.6, 77.6], ["M9", 248.6, 82.6],
  ["M9", 234.2, 122.6], ["M9", 234.2, 127.6], ["M9", 234.2, 132.6], ["M9", 239.0, 122.6],
  ["M9", 239.0, 127.6], ["M9", 239.0, 132.6], ["M9", 243.8, 122.6], ["M9", 243.8, 127.6],
  ["M9", 243.8, 132.6], ["M9", 248.6, 122.6], ["M9", 248.6, 127.6], ["M9", 248.6, 132.6],
  ["M9", 234.2, 172.6], ["M9", 234.2, 177.6], ["M9", 234.2, 182.6], ["M9", 239.0, 172.6],
  ["M9", 239.0, 177.6], ["M9", 239.0, 182.6], ["M9", 243.8, 172.6], ["M9", 243.8, 177.6],
  ["M9", 243.8, 182.6], ["M9", 248.6, 172.6], ["M9", 248.6, 177.6], ["M9", 248.6, 182.6],
  ["M9", 284.2, 22.6], ["M9", 284.2, 27.6], ["M9", 284.2, 32.6], ["M9", 289.0, 22.6],
  ["M9", 289.0, 27.6], ["M9", 289.0, 32.6], ["M9", 293.8, 22.6], ["M9", 293.8, 27.6],
  ["M9", 293.8, 32.6], ["M9", 298.6, 22.6], ["M9", 298.6, 27.6], ["M9", 298.6, 32.6],
  ["M9", 284.2, 72.6], ["M9", 284.2, 77.6], ["M9", 284.2, 82.6], ["M9", 289.0, 72.6],
  ["M9", 289.0, 77.6], ["M9", 289.0, 82.6], ["M9", 293.8, 72.6], ["M9", 293.8, 77.6],
  ["M9", 293.8, 82.6], ["M9", 298.6, 72.6], ["M9", 298.6, 77.6], ["M9", 298.6, 82.6],
  ["M9", 284.2, 122.6], ["M9", 284.2, 127.6], ["M9", 284.2, 132.6], ["M9", 289.0, 122.6],
  ["M9", 289.0, 127.6], ["M9", 289.0, 132.6], ["M9", 293.8, 122.6], ["M9", 293.8, 127.6],
  ["M9", 293.8, 132.6], ["M9", 298.6, 122.6], ["M9", 298.6, 127.6], ["M9", 298.6, 132.6],
  ["M9", 284.2, 172.6], ["M9", 284.2, 177.6], ["M9", 284.2, 182.6], ["M9", 289.0, 172.6],
  ["M9", 289.0, 177.6], ["M9", 289.0, 182.6], ["M9", 293.8, 172.6], ["M9", 293.8, 177.6],
  ["M9", 293.8, 182.6], ["M9", 298.6, 172.6], ["M9", 298.6, 177.6], ["M9", 298.6, 182.6],
]
