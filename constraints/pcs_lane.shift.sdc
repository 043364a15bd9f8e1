# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode
# test_mode at 1 puts scan_clk on both clock roots and holds the resets inactive
set_case_analysis 1 [get_ports test_mode]
# scan flops take their scan input and clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan chains
# The neighbouring chain segment at the top drives scan_in and takes scan_out,
# each side getting half the 10 ns period. Minimums as in functional mode.
set_input_delay {*}$scan_outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 25 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# data ports
# The top's flops on the other side of these ports shift on scan_clk too, the
# register-side settings included. Half the period each side, with the hold
# figures of functional mode.
set data_inputs [get_ports {phy_rx_data[*] lane_tx_data[*] lane_tx_side[*] lane_tx_restart cfg_marker_spacing[*] cfg_lock_misses[*] cfg_load_req cfg_tx_status[*]}]
set data_outputs [get_ports {lane_rx_data[*] lane_rx_side[*] cw_* stat_* cfg_load_ack}]
set_input_delay {*}$scan_outside -max 5000 $data_inputs
set_input_delay {*}$scan_outside -min 25 $data_inputs
set_output_delay {*}$scan_outside -max 5000 [get_ports {phy_tx_data[*]}]
set_output_delay {*}$scan_outside -min -30 [get_ports {phy_tx_data[*]}]
set_output_delay {*}$scan_outside -max 5000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# raw resets
# Both resets are asynchronous and reach only the first stage of their
# reset_sync, which test_mode holds inactive; one period bounds the route.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]
