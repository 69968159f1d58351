set clk_period 941
set hclk_period 2000
set tck_period 20000

source constraints/clocks.sdc

# TEST CONTROLS
# At-speed capture takes functional data while the domain resets follow their pins.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high through every at-speed capture. Under test_mode the pin reaches the ready
# and valid outputs and every clk flop through the synchronizer's bypass, paths that no at-speed pattern uses.
set_case_analysis 1 [get_ports rst_n]

source constraints/core_ports.sdc
source constraints/fabric_ports.sdc
source constraints/tap_ports.sdc
source constraints/crossings.sdc
source constraints/fabric_crossings.sdc
