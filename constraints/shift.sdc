set clk_period 10000
set hclk_period 10000
set tck_period 20000

source constraints/clocks.sdc

# TEST CONTROLS
# Scan shift selects the scan inputs of every flop and drives the domain resets from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high through every shift. Under test_mode the core reset follows the pin
# through the synchronizer's bypass, so a free rst_n would reach every clk flop and the ready outputs.
set_case_analysis 1 [get_ports rst_n]

source constraints/core_ports.sdc
source constraints/fabric_ports.sdc
source constraints/tap_ports.sdc
source constraints/crossings.sdc

# CORE AND FABRIC CLOCKS
# The tester drives clk and hclk at one period and phase, and the chains pass from hclk to clk only
# through lockup latches into SI pins. Those paths, like every other SI path, are timed as they are.
set core_data [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set fabric_data [get_pins -of_objects [all_registers -clock hclk -edge_triggered] -filter "lib_pin_name == D"]

# Requests and held command words from hclk reach clk flops only at D, which scan_en deselects in shift.
# They keep the functional crossing bound and lose the hold check, which the later clk tree would fail
# although nothing is captured from D.
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to $core_data
set_false_path -hold -from [get_clocks hclk] -to $core_data

# Acknowledges, results and MBIST status from clk reach hclk flops only at D as well, so they are bounded
# the same way.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to $fabric_data
set_false_path -hold -from [get_clocks clk] -to $fabric_data
