set tap_clock [at_mean_arrival tck]

# TAP
# trst_n is released with TMS high, so it is timed as a tck input and gets recovery and removal checks.
set budget [expr {0.3 * $tck_period}]
set inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap_clock -max $budget $inputs
set_input_delay {*}$tap_clock -min 0 $inputs
set_output_delay {*}$tap_clock -max $budget [get_ports tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tdo]
