# Placed timing of the plan's critical paths at SS in functional mode, for
# the run records: the solver iteration and the partition's worst path; the
# histogram loop and both long crossbar hops of lanes 0 and 7 at the top.
source $::env(PROJECT_DIR)/flow/scripts/common.tcl

read_db $::env(ODB)
read_libraries SS
read_sdc $project/constraints/$level.func.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

proc worst {title args} {
  puts "\n$title"
  report_checks -path_delay max -format full -digits 1 {*}$args
}

if {$level eq "pcs_lane"} {
  worst "partition worst path"
  worst "solver iteration (discrepancy registers)" -to [get_pins u_key_solver/delta*/D]
  worst "syndrome update" -to [get_pins u_syndrome_engine/*/D]
  worst "partition input lane_tx_data" -from [get_ports lane_tx_data*]
  worst "partition output lane_rx_data" -to [get_ports lane_rx_data*]
} else {
  worst "top worst path"
  foreach lane {0 7} {
    worst "hop to the crossbar, lane $lane" -from [get_pins u_lane$lane/lane_rx_data*]
    worst "hop from the crossbar, lane $lane" -to [get_pins u_lane$lane/lane_tx_data*]
  }
  worst "histogram loop, lane 0" -from [get_pins *monitor\[0\]*u_ram*/rd_out*]
  worst "histogram loop, lane 7" -from [get_pins *monitor\[7\]*u_ram*/rd_out*]
}
