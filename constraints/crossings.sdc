# CORE RESET
# rst_n asserts at any time and is released through the two-flop reset synchronizer of clk, so only the wire to it is bounded.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CORE AND FABRIC CLOCKS
# Command and MBIST start requests cross from hclk as levels into two-flop synchronizers, with their words held while the request is high.
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Acknowledges and MBIST busy and done cross to hclk through synchronizers, and results and fail bits are held while they are read.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# CORE AND TAP CLOCKS
# The TAP's MBIST start request is a level that enters a two-flop synchronizer in clk.
set_max_delay -ignore_clock_latency 941 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The acknowledge, busy and done enter synchronizers in tck, and the fail bits are sampled only after done.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
