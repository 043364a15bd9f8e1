# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode
# test_mode at 1 puts scan_clk on every clock root and holds the resets inactive
set_case_analysis 1 [get_ports test_mode]
# scan flops take their scan input and clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held. The partitions take core_clk and rx_clk_N
# straight from the ports, and their models would see them as clocks.
set_case_analysis 0 [get_ports {core_clk rx_clk_* reg_clk}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan chains
# The tester drives scan_in and takes scan_out, half the 10 ns period each way.
set_input_delay {*}$scan_outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# data ports
# The flops behind the PHY, flag and register ports shift on scan_clk. Half
# the period each way, with the functional hold figures.
set data_inputs [get_ports {phy_rx_data_* csr_req csr_write csr_addr[*] csr_wdata[*]}]
set data_outputs [get_ports {fec_degraded[*] csr_ack csr_rdata[*] csr_error}]
set_input_delay {*}$scan_outside -max 5000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 5000 [get_ports {phy_tx_data_*}]
set_output_delay {*}$scan_outside -min -30 [get_ports {phy_tx_data_*}]
set_output_delay {*}$scan_outside -max 5000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# raw resets
# The resets are asynchronous and reach only the first stage of a reset_sync,
# which test_mode holds inactive; one period bounds the route.
set raw_resets [get_ports {core_rst_n rx_rst_n_* reg_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets
