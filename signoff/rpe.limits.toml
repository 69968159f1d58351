kind = "block"
kit = "asap7"
cells = 100000                   # planned cells: twice the first estimate of 50,000, near the frozen RTL's 96,127

[limits]
ir_drop_pct = 2.4                # 3% at 1.25 times the load, at one times the workload

[timing]
max_delay_ns = 0.941             # every crossing and asynchronous input within one core period

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.port]]
name = ["seg_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["post_*", "cpl_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
corner = "SS"                    # drop is judged at the slow corner, like every target
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_placed_bytes_per_kcycle"
min = 32000

[[goal]]
figure = "bench_mbist_cycles"
max = 25000

[[goal]]
figure = "bench_lookup_to_aw_cycles"
max = 10

# Outline fixed at RTL freeze: 54% starting utilization at 3:2, die 311.04 x 207.36 um
[[goal]]
figure = "die_area_um2"
max = 64498
