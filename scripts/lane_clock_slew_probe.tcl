# The partition's clock pin over the 60 ps clock slew limit and its clock net; usage: CORNER=TT|SS LEVEL=pcs_lane PROJECT_DIR=$PWD openroad -no_init -exit -threads 2 scripts/lane_clock_slew_probe.tcl
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $project/build/flow/pcs_lane/final.odb
read_libraries $::env(CORNER)
read_spef $project/build/flow/pcs_lane/final.spef
read_sdc $project/constraints/pcs_lane.func.sdc
set_propagated_clock [all_clocks]
foreach name {u_tx_port/out_data\[1\]$_SDFF_PP0_/CLK} {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set d [get_pins -of_objects $net -filter "direction==output"]
  puts "$name slew [get_property $pin slew_max_rise] ps, net [get_full_name $net] driver [get_full_name $d] [get_property [get_cells -of_objects $d] ref_name] loads [llength [get_pins -of_objects $net -filter "direction==input"]]"
  report_net [get_full_name $net]
}
