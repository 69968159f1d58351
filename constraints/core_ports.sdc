# Every budget is at least 30% of its clock's period, which binds in scan shift.
set core_clock [at_mean_arrival clk]

# SEGMENT STREAM
set budget [expr {max(330, 0.3 * $clk_period)}]
set inputs [get_ports {seg_tvalid seg_tdata[*] seg_tlast seg_conn[*] seg_seq[*] seg_len[*] seg_csum[*]}]
set_input_delay {*}$core_clock -max $budget $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max $budget [get_ports seg_tready]
set_output_delay {*}$core_clock -min 0 [get_ports seg_tready]

# POST AND COMPLETION PORTS
set budget [expr {max(420, 0.3 * $clk_period)}]
set inputs [get_ports {post_valid post_anon post_conn[*] post_seq[*] post_len[*] post_addr[*] cpl_ready}]
set outputs [get_ports {post_ready cpl_valid cpl_conn[*] cpl_seq[*] cpl_len[*] cpl_addr[*] cpl_anon cpl_status[*]}]
set_input_delay {*}$core_clock -max $budget $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max $budget $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# AXI4 WRITE MASTER
set budget [expr {max(515, 0.3 * $clk_period)}]
set inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$core_clock -max $budget $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max $budget $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# SCAN AND TEST CONTROLS
set budget [expr {0.3 * $clk_period}]
set inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_clock -max $budget $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
