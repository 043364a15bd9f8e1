# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name rx_clk -period 941 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode
# test_mode at 0 puts core_clk and rx_clk on the clock roots and frees the resets
set_case_analysis 0 [get_ports test_mode]
# scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set rx_outside [at_mean_arrival rx_clk]
set core_outside [at_mean_arrival core_clk]

# phy receive
# The top's rx_capture register sits in the south strip under the pin. Its
# clock-to-output (about 90 ps at SS), a buffer and a few um of wire fit in
# 300 ps; the partition keeps the rest for its rx_port register. The minimum is
# that register's clock-to-output at FF (28 ps) less the early derate.
set_input_delay {*}$rx_outside -max 300 [get_ports {phy_rx_data[*]}]
set_input_delay {*}$rx_outside -min 25 [get_ports {phy_rx_data[*]}]

# phy transmit
# The top's budget at phy_tx_data_N is 376 ps before the edge and 30 ps held.
# Its port buffer and the wire below the south edge take about 50 ps, which the
# partition gives up; hold gets no credit for them.
set_output_delay {*}$core_outside -max 426 [get_ports {phy_tx_data[*]}]
set_output_delay {*}$core_outside -min -30 [get_ports {phy_tx_data[*]}]

# crossbar, results and status
# These ports are registered on both sides and cross up to 450 um of the top,
# to and from the crossbar, histogram, SER and register logic in the upper leg.
# The partition keeps 241 ps behind each north-edge pin for its port register
# (clock-to-output or setup, about 20 um of wire and the 30 ps uncertainty);
# the top gets the other 700 ps. Input minimum as for phy receive; outputs
# leave hold to the top's long route.
set north_inputs [get_ports {lane_tx_data[*] lane_tx_side[*] lane_tx_restart cfg_tx_status[*]}]
set north_outputs [get_ports {lane_rx_data[*] lane_rx_side[*] cw_* stat_*}]
set_input_delay {*}$core_outside -max 700 $north_inputs
set_input_delay {*}$core_outside -min 25 $north_inputs
set_output_delay {*}$core_outside -max 700 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# marker settings load
# The held settings and the load toggle come from reg_clk registers at the top,
# and the acknowledge toggle goes back to a reg_clk synchronizer there. The
# held copy must settle within one rx_clk period of its toggle; the partition
# takes 300 ps of that bound and the top the rest.
set settings [get_ports {cfg_marker_spacing[*] cfg_lock_misses[*] cfg_load_req}]
set_max_delay 300 -ignore_clock_latency -from $settings
set_false_path -hold -from $settings
set_max_delay 300 -ignore_clock_latency -to [get_ports cfg_load_ack]
set_false_path -hold -to [get_ports cfg_load_ack]

# raw resets
# Both resets are asynchronous and reach only the first stage of their
# reset_sync, which resolves them; one period bounds the route.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# rx_clk and core_clk crossings
# The clocks are asynchronous. Every path between them ends on a sync_bit or
# on data held still by a synchronized toggle or Gray pointer, and one period
# bounds the skew between the bits of a pointer.
set_max_delay 941 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# scan chain ends
# scan_in and scan_out carry data only in shift mode. Here they are bounded
# like asynchronous ports so that the chain ends stay timed.
set_max_delay 941 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 941 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
