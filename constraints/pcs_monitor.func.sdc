# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk_$lane -period 941 [get_ports rx_clk_$lane]
}
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode
# test_mode at 0 puts the functional clocks on every clock root and frees the resets
set_case_analysis 0 [get_ports test_mode]
# scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# the tester holds scan_clk, which the partitions' models also take as a clock
set_case_analysis 0 [get_ports scan_clk]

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
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# phy receive
foreach lane {0 1 2 3 4 5 6 7} {
  set rx_outside [at_mean_arrival rx_clk_$lane]
  set_input_delay {*}$rx_outside -max 376 [get_ports "phy_rx_data_$lane\[*\]"]
  set_input_delay {*}$rx_outside -min 50 [get_ports "phy_rx_data_$lane\[*\]"]
}

# phy transmit
set_output_delay {*}$core_outside -max 376 [get_ports {phy_tx_data_*}]
set_output_delay {*}$core_outside -min -30 [get_ports {phy_tx_data_*}]

# flags
set_output_delay {*}$core_outside -max 518 [get_ports {fec_degraded[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {fec_degraded[*]}]

# register port
set_input_delay {*}$reg_outside -max 5000 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$reg_outside -max 5000 [get_ports {csr_ack csr_rdata[*] csr_error}]
set_output_delay {*}$reg_outside -min 0 [get_ports {csr_ack csr_rdata[*] csr_error}]

# reg_clk and core_clk crossings
# The clocks are asynchronous. Requests and responses cross as data held
# still by a synchronized toggle, and the register-side reset and the ready
# flag through sync_bit; one core_clk period bounds every path.
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# marker settings load
# The held settings and load toggles leave reg_clk registers for each
# partition's rx_clk shadow registers, and the acknowledge toggles come back to
# reg_clk synchronizers. One rx_clk period bounds every such path; the
# partition's own part lies in its model's setup and clock-to-output arcs.
foreach lane {0 1 2 3 4 5 6 7} {
  set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks rx_clk_$lane]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks rx_clk_$lane]
  set_max_delay 941 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks reg_clk]
}

# raw resets
# The resets are asynchronous and reach only the first stage of a reset_sync,
# here or in the partitions; one period bounds the route, the partition's
# part included.
set raw_resets [get_ports {core_rst_n rx_rst_n_* reg_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# scan chain crossings
# The top's chains pass between core_clk and the receive clocks, and from
# one receive clock to the next, through lockup latches. Those paths end on
# scan inputs, which carry data only in shift mode, but the flops' scan
# input checks hold whatever scan_en is. They are bounded here like the
# other crossings, so that they stay timed without a single-cycle relation
# between unrelated clocks.
set scan_clocks [list [get_clocks core_clk]]
foreach lane {0 1 2 3 4 5 6 7} {
  lappend scan_clocks [get_clocks rx_clk_$lane]
}
foreach from $scan_clocks {
  foreach to $scan_clocks {
    if {$from eq $to} continue
    set_max_delay 941 -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
  }
}

# scan chain ends
# scan_in and scan_out carry data only in shift mode, where scan_clk's 10 ns
# times them. Here they are bounded like asynchronous ports so that the chain
# ends stay timed. The partitions' chain ends cross the die to the west edge
# in about 1.2 ns at SS, so the bound is 2 ns.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 2000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
