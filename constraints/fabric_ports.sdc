set fabric_clock [at_mean_arrival hclk]

# AHB-LITE SLAVE
# hresetn resets the hclk flops synchronously from the pin, so it is timed like the bus inputs.
set budget [expr {max(900, 0.3 * $hclk_period)}]
set inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_clock -max $budget $inputs
set_input_delay {*}$fabric_clock -min 0 $inputs
set_output_delay {*}$fabric_clock -max $budget $outputs
set_output_delay {*}$fabric_clock -min 0 $outputs
